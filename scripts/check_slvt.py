#!/usr/bin/env python3
# Run as: python3 scripts/check_slvt.py FINAL.def [--limit PERCENT]
import argparse
import re
import sys
from collections import Counter

LIMIT_PERCENT = 28.0
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
NOT_COUNTED = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def components(path):
    declared = None
    masters = []
    inside = False
    with open(path) as text:
        for line in text:
            if not inside:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                return declared, masters
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                masters.append(match.group(2))
    raise ValueError(f"{path}: no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    args = parser.parse_args()

    try:
        declared, masters = components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL slvt: {error}")
        return 2
    print(f"read {args.def_file}: {len(masters)} components, {declared} declared")
    if len(masters) != declared:
        print("FAIL slvt: component count differs from the declared one")
        return 2

    # COUNT BY THRESHOLD
    by_vt = Counter()
    left_out = Counter()
    for master in masters:
        match = STANDARD_CELL.match(master)
        if match is None:
            left_out["macro"] += 1
        elif NOT_COUNTED.match(master):
            left_out[match.group(1).rstrip("x0123456789p").lower()] += 1
        else:
            by_vt[match.group(2)] += 1

    cells = sum(by_vt.values())
    if cells == 0:
        print("FAIL slvt: no standard cells counted")
        return 2
    print("left out: " + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))
    for vt in ("R", "L", "SL"):
        print(f"  _{vt:<3} {by_vt[vt]:7d}  {100.0 * by_vt[vt] / cells:5.1f}%")
    share = 100.0 * by_vt["SL"] / cells
    passed = share <= args.limit
    print(f"{'pass' if passed else 'FAIL'} slvt: {by_vt['SL']} of {cells} cells are SLVT, "
          f"{share:.1f}%, at most {args.limit:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
