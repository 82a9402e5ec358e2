#!/usr/bin/env python3
# Run as: SIMULATE="..." python3 scripts/check_scan.py NETLIST CHAIN_REPORT --out FOLDER [--bench FILE]
import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

from check_gating import default_lefs, pin_directions, read_netlist

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
SRAM_MODEL = "tb/fakeram_256x128.sv"
TIME_LIMIT_S = 600
BANK_LINE = re.compile(r"bank lane (\d+) ([AB])  enables (\d+) \(x (\d+)\)  writes (\d+) \(x (\d+)\)$")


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
    for chain in range(chains):
        net = f"test_scan_in[{chain}]"
        flops = 0
        while flops <= len(cells):
            kind, stop = next_stop(net)
            if kind == "flop":
                flops += 1
                net = cells[stop][1]["QN"][0]
                continue
            lengths[chain] = flops if stop == f"test_scan_out[{chain}]" else f"ends at {stop}"
            break
    return lengths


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

    # LENGTHS IN THE NETLIST
    try:
        traced = traced_lengths(args.netlist, expected)
    except (OSError, KeyError, IndexError) as error:
        print(f"FAIL scan: netlist trace: {error}")
        return 2
    print(f"traced {args.netlist}: " + ", ".join(f"{chain}:{length}" for chain, length in sorted(traced.items())))
    differ = [chain for chain in lengths if traced[chain] != lengths[chain]]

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
    if differ or not passed or bank_fault:
        return 1
    print(f"pass scan: {expected} chains shift their pattern after exactly their length")
    if banks:
        print(f"pass scan: none of the {len(banks)} banks is enabled or written in shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
