#!/usr/bin/env python3
# Run as: python3 scripts/check_clock.py BUILD_FOLDER [--arrival ARRIVAL_REPORT]
import argparse
import hashlib
import os
import re
import sys

INSERTION_MAX_PS = 380.0
SKEW_MAX_PS = 60.0
PORT_SPREAD_PS = 30.0

NUMBER = r"(-?\d+(?:\.\d+)?)"
ROW = re.compile(rf"^(\S+)\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$")
CLOCK_ROW = re.compile(rf"^(\S+)\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$")
CLOCKS = ("clk", "apb_pclk")
PORTS = re.compile(rf"^port registers (\d+): SS {NUMBER} below and {NUMBER} above their mean")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--arrival", help="arrival per clock, computed from final.def and final.spef")
    args = parser.parse_args()
    report = os.path.join(args.build, "reports/clock_final.txt")
    inputs = os.path.join(args.build, "clock_final.inputs")
    layout = os.path.join(args.build, "final.def")

    # REPORT OF THE FINAL LAYOUT
    try:
        with open(report) as file:
            lines = [line.rstrip() for line in file if line.strip()]
        with open(inputs) as file:
            recorded = [line.split() for line in file if line.rstrip().endswith("final.def")]
        current = sha256(layout)
    except OSError as error:
        print(f"FAIL clock: {error}")
        return 2
    print(f"read {report}")
    if not lines or "(final)" not in lines[0]:
        print("FAIL clock: the report is not of the final stage")
        return 2
    if not recorded or recorded[0][0] != current:
        print(f"FAIL clock: the report was made from another final.def than {layout}")
        return 2

    rows = {}
    ports = None
    for line in lines[2:]:
        match = ROW.match(line)
        if match:
            rows[match.group(1)] = [float(value) for value in match.groups()[1:]]
            continue
        match = PORTS.match(line)
        if match:
            ports = [float(value) for value in match.groups()]
            continue
        print(f"FAIL clock: line not understood: {line}")
        return 2
    if "all" not in rows or ports is None or len(rows) < 2:
        print("FAIL clock: the report lacks the all row or the port register line")
        return 2

    # LIMITS AT SS
    misses = []
    print(f"{'tile':<8} {'sinks':>6} {'latest':>8} {'skew':>7}   ps at SS, derated")
    for tile, (sinks, low, mean, high, skew, *_) in rows.items():
        print(f"{tile:<8} {int(sinks):6d} {high:8.1f} {skew:7.1f}")
        if high > INSERTION_MAX_PS:
            misses.append(f"insertion {high:.1f} ps in {tile}, at most {INSERTION_MAX_PS:g}")
    skew = rows["all"][4]
    if skew > SKEW_MAX_PS:
        misses.append(f"skew {skew:.1f} ps over all sinks, at most {SKEW_MAX_PS:g}")
    count, below, above = ports
    print(f"port registers {int(count)}: {below:.1f} ps below and {above:.1f} ps above their mean")
    if max(below, above) > PORT_SPREAD_PS:
        misses.append(f"port registers {max(below, above):.1f} ps from their mean, at most {PORT_SPREAD_PS:g}")

    # EVERY CLOCK
    if args.arrival:
        try:
            with open(args.arrival) as file:
                arrival = [line.split() for line in file][1:]
        except OSError as error:
            print(f"FAIL clock: {error}")
            return 2
        print(f"read {args.arrival}")
        print(f"{'clock':<8} {'sinks':>6} {'latest':>8} {'skew':>7}   ps at SS, derated")
        clocks = {}
        for words in arrival:
            match = CLOCK_ROW.match(" ".join(words))
            if not match:
                print(f"FAIL clock: line not understood: {' '.join(words)}")
                return 2
            clocks[match.group(1)] = [float(value) for value in match.groups()[1:]]
        if sorted(clocks) != sorted(CLOCKS):
            print(f"FAIL clock: arrival report has clocks {sorted(clocks)}, not {sorted(CLOCKS)}")
            return 2
        for clock, (sinks, low, mean, high, spread) in clocks.items():
            print(f"{clock:<8} {int(sinks):6d} {high:8.1f} {spread:7.1f}")
            if high > INSERTION_MAX_PS:
                misses.append(f"insertion {high:.1f} ps on {clock}, at most {INSERTION_MAX_PS:g}")
            if spread > SKEW_MAX_PS:
                misses.append(f"skew {spread:.1f} ps on {clock}, at most {SKEW_MAX_PS:g}")

    for miss in misses:
        print(f"FAIL clock: {miss}")
    if misses:
        return 1
    print(f"pass clock: core clock insertion {rows['all'][3]:.1f} ps, skew {skew:.1f} ps, "
          f"port registers within {max(below, above):.1f} ps of their mean"
          + ("; APB clock insertion {:.1f} ps, skew {:.1f} ps".format(*clocks["apb_pclk"][3:])
             if args.arrival else "; other clocks not checked"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
