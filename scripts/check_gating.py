#!/usr/bin/env python3
# Run as: python3 scripts/check_gating.py FINAL.v [--lef FILE ...] [--least PERCENT]
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

LEAST_PERCENT = 92.0
CLOCK_PORTS = ("clk", "apb_pclk")
FLOP = re.compile(r"^(S?DFF|SDF)")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV|CKBUF)")
CLOCK_GATE = re.compile(r"^ICG")
# A flop whose clock is held by a tie cell, as the unused spare flops are, counts as a flop without a gate
TIE_LOW = re.compile(r"^TIELO")
TIED_LOW = "tied low"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def default_lefs():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    return [os.path.join(folder, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")]


def pin_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1].split("[")[0]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
    return directions


# NETLIST
def net_list(text):
    text = text.strip()
    if text.startswith("{"):
        return [item.strip() for item in text[1:-1].split(",") if item.strip()]
    return [text] if text else []


def read_netlist(path):
    with open(path) as file:
        source = re.sub(r"//[^\n]*", "", file.read())
    # escaped names end at white space and may hold any character but that
    escaped = {}

    def hide(match):
        key = f"@{len(escaped)}@"
        escaped[key] = match.group(0).strip()
        return key + " "
    source = re.sub(r"\\\S+\s", hide, source)

    cells = {}
    aliases = []
    inputs = set()
    for statement in source.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 2)
        if words[0] == "input":
            for name in re.findall(r"[\w@]+", re.sub(r"\[\d+:\d+\]", "", statement[5:])):
                inputs.add(escaped.get(name, name))
            continue
        if words[0] == "assign":
            target, _, value = statement[6:].partition("=")
            aliases.append((target.strip(), value.strip()))
            continue
        if words[0] in KEYWORDS or words[0].startswith("module") or len(words) < 3:
            continue
        master, instance, body = words
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            pins[pin] = [escaped.get(name.split("[")[0], name.split("[")[0]) +
                         (name[len(name.split("[")[0]):]) for name in net_list(value)]
        cells[escaped.get(instance, instance)] = (master, pins)
    return cells, aliases, inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--least", type=float, default=LEAST_PERCENT)
    args = parser.parse_args()

    lefs = args.lef or default_lefs()
    try:
        directions = pin_directions(lefs)
        cells, aliases, inputs = read_netlist(args.netlist)
    except OSError as error:
        print(f"FAIL gating: {error}")
        return 2
    print(f"read {args.netlist}: {len(cells)} cells, {len(aliases)} assigns; "
          f"{len(directions)} pins from {len(lefs)} LEF files")

    # DRIVERS
    driver = {}
    unknown = set()
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            direction = directions.get((master, pin))
            if direction is None:
                unknown.add(master)
            elif direction == "OUTPUT":
                for net in nets:
                    driver[net] = (name, pin)
    for target, value in aliases:
        driver[target] = ("assign", value)
    if unknown:
        print(f"FAIL gating: no LEF pins for {', '.join(sorted(unknown)[:5])}")
        return 2

    # TRACE EACH FLOP
    def trace(net):
        gates = 0
        for _ in range(256):
            if net in inputs:
                return net, gates
            if net not in driver:
                return f"undriven net {net}", gates
            name, pin = driver[net]
            if name == "assign":
                net = pin
                continue
            master, pins = cells[name]
            if CLOCK_GATE.match(master) and pin == "GCLK":
                gates += 1
                net = pins["CLK"][0]
            elif REPEATER.match(master):
                net = pins["A"][0]
            elif TIE_LOW.match(master) and pin == "L":
                return TIED_LOW, gates
            else:
                return f"{master} {name}/{pin}", gates
        return f"loop at {net}", gates

    flops = Counter()
    gated = Counter()
    strays = []
    tied = []
    for name, (master, pins) in cells.items():
        if not FLOP.match(master):
            continue
        if "CLK" not in pins or not pins["CLK"]:
            strays.append(f"{name}: no clock pin")
            continue
        root, gates = trace(pins["CLK"][0])
        if root == TIED_LOW:
            flops[root] += 1
            tied.append(name)
            continue
        if root not in CLOCK_PORTS:
            strays.append(f"{name}: clock from {root}")
            continue
        flops[root] += 1
        if gates:
            gated[root] += 1

    # REPORT
    total = sum(flops.values())
    if total == 0:
        print("FAIL gating: no flip-flops found")
        return 2
    print(f"{'domain':<10} {'flops':>7} {'gated':>7} {'share':>7}")
    for port in CLOCK_PORTS:
        if flops[port]:
            print(f"{port:<10} {flops[port]:7d} {gated[port]:7d} {100.0 * gated[port] / flops[port]:6.1f}%")
    share = 100.0 * sum(gated.values()) / total
    if flops[TIED_LOW]:
        print(f"{TIED_LOW:<10} {flops[TIED_LOW]:7d} {0:7d} {0:6.1f}%")
    print(f"{'all':<10} {total:7d} {sum(gated.values()):7d} {share:6.1f}%")
    if flops[TIED_LOW]:
        print(f"flops with the clock tied low: {flops[TIED_LOW]}, counted as flops without a gate")
        # spare flops are tied by design; any other is named, since it never takes data
        others = sorted(name for name in tied if not name.startswith("spare_"))
        if others:
            print(f"  of which {len(others)} not named spare_*: {', '.join(others[:10])}")
    for line in strays[:10]:
        print(f"  {line}")
    if strays:
        print(f"FAIL gating: {len(strays)} flops not traced to a clock port")
        return 1
    passed = share >= args.least
    print(f"{'pass' if passed else 'FAIL'} gating: {share:.1f}% of flops behind clock gates, "
          f"at least {args.least:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
