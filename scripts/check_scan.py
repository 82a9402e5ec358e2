#!/usr/bin/env python3
# Run as: SIMULATE="..." python3 scripts/check_scan.py NETLIST CHAIN_REPORT --out FOLDER [--bench FILE]
#                                [--spares FILE]
import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

from check_gating import FLOP, default_lefs, pin_directions, read_netlist

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
SRAM_MODEL = "tb/fakeram_256x128.sv"
TIME_LIMIT_S = 600
BANK_LINE = re.compile(r"bank lane (\d+) ([AB])  enables (\d+) \(x (\d+)\)  writes (\d+) \(x (\d+)\)$")
# Names that flow/prx_b/spares.tcl gives its flops; only a hint, the list of --spares is judged
SPARE_NAME = re.compile(r"spare_(\d+)_(SDF\w*|DFF\w*)_(\d+)$")
SHOWN = 10


def chain_lengths(path):
    """Chain number and flop count from the stitch report or the scan trace."""
    lengths = {}
    with open(path) as report:
        header = report.readline().split()
        if header[:2] != ["chain", "clock"] and header[:2] != ["chain", "flops"]:
            raise ValueError(f"{path}: unknown header {' '.join(header)}")
        column = 2 if header[1] == "clock" else 1
        for line in report:
            words = line.split()
            if not words:
                continue
            if len(words) <= column or not words[0].isdigit() or not words[column].isdigit():
                raise ValueError(f"{path}: line not understood: {line.rstrip()}")
            lengths[int(words[0])] = int(words[column])
    return lengths


# Each link is followed through repeaters to the next SI pin or to the scan output.
# Gives the length of each chain, the flops that the chains reach and every flop of the netlist.
def traced_lengths(netlist, chains):
    directions = pin_directions(default_lefs())
    cells, aliases, _ = read_netlist(netlist)
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if directions.get((master, pin)) == "INPUT":
                for net in nets:
                    loads[net].append((name, master, pin))
    for target, value in aliases:
        loads[value].append(("assign", target, None))

    # breadth first, since repair leaves repeaters on a link that also feed logic
    def next_stop(net):
        front = [net]
        for _ in range(32):
            following = []
            for net in front:
                if net.startswith("test_scan_out["):
                    return "port", net
                for name, master, pin in loads[net]:
                    if name == "assign":
                        following.append(master)
                    elif pin == "SI":
                        return "flop", name
                    elif pin == "A" and re.match(r"(BUF|HB\d|INV|CKINV)", master):
                        following.append(cells[name][1]["Y"][0])
            if not following:
                break
            front = following
        return "end", net

    lengths = {}
    reached = set()
    for chain in range(chains):
        net = f"test_scan_in[{chain}]"
        flops = 0
        while flops <= len(cells):
            kind, stop = next_stop(net)
            if kind == "flop":
                flops += 1
                reached.add(stop)
                net = cells[stop][1]["QN"][0]
                continue
            lengths[chain] = flops if stop == f"test_scan_out[{chain}]" else f"ends at {stop}"
            break
    every_flop = {name: master for name, (master, _) in cells.items() if FLOP.match(master)}
    return lengths, reached, every_flop


def read_spares(path):
    """Instance names, one a line; blank lines and lines starting with # are skipped."""
    names = []
    with open(path) as listing:
        for line in listing:
            line = line.strip()
            if line and not line.startswith("#"):
                names.append(line)
    return names


def compact(names):
    """Names as spare_*_KIND_INDEX with their group numbers in ranges, the others one by one."""
    groups = defaultdict(list)
    others = []
    for name in names:
        match = SPARE_NAME.match(name)
        if match:
            groups[match.group(2), int(match.group(3))].append(int(match.group(1)))
        else:
            others.append(name)
    lines = []
    for (kind, index), numbers in sorted(groups.items()):
        numbers.sort()
        ranges = []
        for number in numbers:
            if ranges and number == ranges[-1][1] + 1:
                ranges[-1][1] = number
            else:
                ranges.append([number, number])
        text = ", ".join(f"{low}" if low == high else f"{low}-{high}" for low, high in ranges)
        lines.append(f"spare_G_{kind}_{index} ({len(numbers)}) for G in {text}")
    return lines + sorted(others)


def shown(names):
    names = sorted(names)
    return ", ".join(names[:SHOWN]) + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


def counted(count, thing):
    return f"{count} {thing}" if count == 1 else f"{count} {thing}s"


# Every flop is on a chain or is an unused spare of the list; returns the FAIL lines.
def flop_cover(reached, every_flop, spare_names):
    spares = set()
    strange = set()
    for name in spare_names or []:
        if name not in every_flop and "\\" + name in every_flop:
            name = "\\" + name
        if name in every_flop:
            spares.add(name)
        else:
            strange.add(name)
    on_chain = reached & set(every_flop)
    stray = set(every_flop) - reached - spares
    chained = spares & reached
    unused = spares - reached
    print(f"flops in the netlist: {len(every_flop)}, on the chains: {len(on_chain)}, on no chain: "
          f"{len(every_flop) - len(on_chain)}")
    if spare_names is not None:
        print(f"spare flops unused: {len(unused)}")
        for line in compact(unused):
            print(f"  {line}")
    faults = []
    if stray:
        # the names only help to find a list that is missing or out of date
        named = sum(1 for name in stray if SPARE_NAME.match(name))
        hint = ""
        if named:
            hint = f" ({named} named as spares{'' if spare_names is not None else ', no --spares list given'})"
        faults.append(f"FAIL scan: {counted(len(stray), 'flop')} on no chain and not in the spare list{hint}: "
                      f"{shown(stray)}")
    if strange:
        faults.append(f"FAIL scan: {counted(len(strange), 'name')} in the spare list not a flop of the netlist: "
                      f"{shown(strange)}")
    if chained:
        faults.append(f"FAIL scan: {counted(len(chained), 'flop')} in the spare list on a chain: {shown(chained)}")
    return faults


# Cell models at the other thresholds are the kit's RVT models under the other names.
# The copy lies in the build folder and leaves out the shared primitives.
def threshold_models(folder, out, suffix):
    path = os.path.join(out, f"cells_{suffix}.v")
    with open(path, "w") as models:
        for name in KIT_MODELS:
            with open(os.path.join(folder, name)) as source:
                text = source.read()
            text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
            models.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lanes", type=int, default=int(os.environ.get("LANES", 8)))
    parser.add_argument("--bench", default="tb/prx_scan_tb.sv")
    parser.add_argument("--spares", help="unused spare flops, one instance name a line, on no chain by design")
    args = parser.parse_args()

    command = shlex.split(os.environ.get("SIMULATE", ""))
    if not command:
        print("FAIL scan: SIMULATE names no simulator command")
        return 2
    try:
        lengths = chain_lengths(args.chains)
    except (OSError, ValueError) as error:
        print(f"FAIL scan: {error}")
        return 2
    expected = 2 * args.lanes + 2
    print(f"read {args.chains}: " + ", ".join(f"{chain}:{length}" for chain, length in sorted(lengths.items())))
    if sorted(lengths) != list(range(expected)):
        print(f"FAIL scan: the report lists chains {sorted(lengths)}, not 0 to {expected - 1}")
        return 2
    spare_names = None
    if args.spares:
        try:
            spare_names = read_spares(args.spares)
        except OSError as error:
            print(f"FAIL scan: {error}")
            return 2
        repeated = len(spare_names) - len(set(spare_names))
        print(f"read {args.spares}: {counted(len(set(spare_names)), 'name')} of unused spare flops"
              + (f", {counted(repeated, 'name')} repeated" if repeated else ""))

    # LENGTHS IN THE NETLIST
    try:
        traced, reached, every_flop = traced_lengths(args.netlist, expected)
    except (OSError, KeyError, IndexError) as error:
        print(f"FAIL scan: netlist trace: {error}")
        return 2
    print(f"traced {args.netlist}: " + ", ".join(f"{chain}:{length}" for chain, length in sorted(traced.items())))
    differ = [chain for chain in lengths if traced[chain] != lengths[chain]]

    # FLOPS ON NO CHAIN
    # Full scan: a flop that no chain reaches must be an unused spare of the list
    cover_faults = flop_cover(reached, every_flop, spare_names)

    # MODELS AND FILES
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    os.makedirs(args.out, exist_ok=True)
    try:
        files = [os.path.join(folder, name) for name in KIT_MODELS]
        files += [threshold_models(folder, args.out, suffix) for suffix in ("L", "SL")]
    except OSError as error:
        print(f"FAIL scan: {error}")
        return 2
    files += [SRAM_MODEL, args.netlist, args.bench]
    for path in files:
        if not os.path.isfile(path):
            print(f"FAIL scan: missing {path}")
            return 2

    # SIMULATION
    plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    log = os.path.join(args.out, "scan.log")
    print(f"simulating {args.netlist}, log in {log}")
    try:
        run = subprocess.run(command + ["prx_scan_tb"] + files + plusargs, capture_output=True,
                             text=True, timeout=TIME_LIMIT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL scan: {error}")
        return 2
    with open(log, "w") as file:
        file.write(run.stdout + run.stderr)
    lines = (run.stdout + run.stderr).splitlines()
    for line in lines:
        if line.startswith(("chain ", "bank ", "FIGURE ")) or "SCAN CHECK" in line:
            print(line)
    passed = run.returncode == 0 and any(line.startswith("SCAN CHECK PASS") for line in lines) \
        and not any("FAIL" in line or "rror" in line for line in lines)

    # BANKS IN SHIFT
    # Skipped for a bench that prints no bank lines. Otherwise every bank must be
    # listed once with all counts zero, whatever the bench's own verdict.
    banks = {}
    bank_fault = False
    for line in lines:
        if not line.startswith("bank "):
            continue
        match = BANK_LINE.match(line)
        if not match or (int(match.group(1)), match.group(2)) in banks:
            print(f"FAIL scan: bank line not understood or repeated: {line}")
            bank_fault = True
            continue
        banks[int(match.group(1)), match.group(2)] = [int(count) for count in match.groups()[2:]]
    expected_banks = {(lane, bank) for lane in range(args.lanes) for bank in "AB"}
    bank_figures = any(line.startswith("FIGURE scan_bank_") for line in lines)
    if (banks or bank_figures) and set(banks) != expected_banks:
        print(f"FAIL scan: {len(banks)} banks listed, not the {len(expected_banks)} of {args.lanes} lanes")
        bank_fault = True
    busy = sorted(key for key, counts in banks.items() if any(counts))
    if busy:
        print("FAIL scan: banks enabled or written in shift: " + ", ".join(f"lane {lane} {bank}" for lane, bank in busy))
        bank_fault = True

    if differ:
        print(f"FAIL scan: the netlist and the chain report differ on chains {differ}")
    if not passed:
        print(f"FAIL scan: simulation exit {run.returncode}, see {log}")
    for line in cover_faults:
        print(line)
    if differ or not passed or bank_fault or cover_faults:
        return 1
    print(f"pass scan: {expected} chains shift their pattern after exactly their length")
    unused = len(every_flop) - len(reached & set(every_flop))
    print("pass scan: every flop is on a chain" + (f" but the {unused} unused spares of the list" if unused else ""))
    if banks:
        print(f"pass scan: none of the {len(banks)} banks is enabled or written in shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
