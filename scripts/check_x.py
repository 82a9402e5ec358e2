#!/usr/bin/env python3
# Run as: SIMULATE="..." python3 scripts/check_x.py --out FOLDER [--design FILE ...]
import argparse
import json
import os
import shlex
import subprocess
import sys

MODELS = ["tb/icg_model.sv", "tb/and_model.sv", "tb/fakeram_256x128.sv"]
BENCH = "tb/prx_x_tb.sv"
TIME_LIMIT_S = 300


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", nargs="+", help="design files in place of those of design.json")
    args = parser.parse_args()

    command = shlex.split(os.environ.get("SIMULATE", ""))
    if not command:
        print("FAIL x: SIMULATE names no simulator command")
        return 2
    try:
        design = args.design or json.load(open("design.json"))["files"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL x: design.json: {error}")
        return 2
    files = design + MODELS + [BENCH]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"FAIL x: missing {', '.join(missing)}")
        return 2
    print(f"design: {' '.join(design)}")

    # SIMULATION
    os.makedirs(args.out, exist_ok=True)
    log = os.path.join(args.out, "x.log")
    try:
        run = subprocess.run(command + ["prx_x_tb"] + files, capture_output=True, text=True,
                             timeout=TIME_LIMIT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL x: {error}")
        return 2
    with open(log, "w") as file:
        file.write(run.stdout + run.stderr)
    lines = (run.stdout + run.stderr).splitlines()
    for line in lines:
        if line.startswith(("FIGURE", "cycle ", "X CHECK")):
            print(line)
    passed = run.returncode == 0 and any(line.startswith("X CHECK PASS") for line in lines) \
        and not any("FAIL" in line or "rror" in line for line in lines)
    if not passed:
        print(f"FAIL x: simulation exit {run.returncode}, see {log}")
        return 1
    print("pass x: after both resets no control output is unknown and the pkt_ fields are zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
