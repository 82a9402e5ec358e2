#!/usr/bin/env python3
import re
import sys
from pathlib import Path

USAGE = "usage: check_routed.py REPORTS_DIR"


def read(path):
    if not path.is_file():
        print(f"FAIL {path}: missing")
        sys.exit(2)
    return path.read_text()


def main():
    if len(sys.argv) != 2:
        print(USAGE)
        return 2
    reports = Path(sys.argv[1])
    misses = []

    # SLACK
    timing = read(reports / "final_timing.txt")
    slack = {}
    for kind in ("max", "min"):
        found = re.search(rf"^worst slack {kind} (\S+)$", timing, re.M)
        if not found:
            print(f"FAIL final_timing.txt: no 'worst slack {kind}' line")
            return 2
        slack[kind] = float(found.group(1))
    print(f"setup WNS {slack['max']:+.1f} ps, hold WNS {slack['min']:+.1f} ps")
    if slack["max"] < 0:
        misses.append(f"setup slack {slack['max']:+.1f} ps")
    if slack["min"] < 0:
        misses.append(f"hold slack {slack['min']:+.1f} ps")

    # ROUTER MARKERS
    # The router writes one 'violation type' block per marker.
    drc = read(reports / "final_drc.rpt")
    markers = len(re.findall(r"^\s*violation type", drc, re.M))
    if drc.strip() and markers == 0:
        print("FAIL final_drc.rpt: text that is not a marker list")
        return 2
    print(f"router markers {markers}")
    if markers:
        misses.append(f"{markers} router markers")

    # SLEW, CAPACITANCE, FANOUT
    drv = read(reports / "final_drv.txt")
    violators = [line for line in drv.splitlines() if re.search(r"\(VIOLATED\)|VIOLATED", line)]
    print(f"slew, capacitance and fanout violators {len(violators)}")
    if violators:
        misses.append(f"{len(violators)} slew, capacitance or fanout violators")

    # SLEW AND CAPACITANCE IN SIGN-OFF'S TIMER
    slew = read(reports / "slew_final.txt")
    violators = [line for line in slew.splitlines() if "VIOLATED" in line]
    count = re.search(r"^violators (\d+)$", slew, re.M)
    if not count:
        print("FAIL slew_final.txt: no count of violators")
        return 2
    if int(count.group(1)) > 0 and not violators:
        print(f"FAIL slew_final.txt: {count.group(1)} violators counted, none listed")
        return 2
    print(f"slew and capacitance violators in sign-off's timer {len(violators)}")
    if violators:
        misses.append(f"{len(violators)} slew or capacitance violators in sign-off's timer")

    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        return 1
    print("PASS routed stage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
