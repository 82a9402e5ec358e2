#!/usr/bin/env python3
# Run as: python3 scripts/check_windows.py --design JSON --period NS --out FOLDER [--bench FILE]
# Runs the power top on the RTL of JSON with the core clock at NS and holds each POWER_WINDOW time
# to its cycle count times the period, and each FIGURE time of the window to the same.
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORKLOADS = ("full", "partial", "idle")
# the SRAM's model, and the project's own models of the kit cells that the RTL instantiates
MODELS = ["tb/fakeram_256x128.sv", "tb/icg_model.sv", "tb/and_model.sv"]
TIMEOUT_S = 1800


def build(design, bench, out_dir):
    sources = design["files"] + [path if path != "tb/prx_tb.sv" else bench for path in design["bench"]["files"]]
    sources += MODELS + ["tests/power_top.sv"]
    missing = [path for path in sources if not os.path.isfile(os.path.join(ROOT, path))]
    if missing:
        sys.exit(f"FAIL windows: missing {', '.join(missing)}")
    obj = os.path.join(out_dir, "obj")
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "power_top", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "-Mdir", obj] + sources
    with open(os.path.join(out_dir, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    binary = os.path.join(obj, "Vpower_top")
    if result.returncode != 0 or not os.path.isfile(binary):
        sys.exit(f"FAIL windows: the simulator build failed (see {out_dir}/build.log)")
    return binary


def run(binary, workload, period, out_dir):
    log_path = os.path.join(out_dir, f"{workload}.log")
    with open(log_path, "w") as log:
        subprocess.run([binary, f"+test={workload}", f"+period_ns={period}"], cwd=ROOT, stdout=log,
                       stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    if "BENCH PASS" not in lines:
        sys.exit(f"FAIL windows: {workload} run ended without BENCH PASS (see {log_path})")
    windows = {}
    figures = {}
    for line in lines:
        match = re.match(r"POWER_WINDOW (start|end) ([0-9.]+) ns (\d+) cycle$", line)
        if match:
            windows[match.group(1)] = (match.group(2), int(match.group(3)))
        match = re.match(rf"FIGURE {workload}_(start|end)_ns ([0-9.]+)$", line)
        if match:
            figures[match.group(1)] = match.group(2)
    if set(windows) != {"start", "end"} or set(figures) != {"start", "end"}:
        sys.exit(f"FAIL windows: {workload} run printed no whole window (see {log_path})")
    return windows, figures


def picoseconds(text):
    whole, _, fraction = text.partition(".")
    return int(whole) * 1000 + int((fraction + "000")[:3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bench", default="tb/prx_tb.sv")
    arguments = parser.parse_args()

    period_ps = round(float(arguments.period) * 1000)
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(ROOT, arguments.design)) as handle:
        design = json.load(handle)
    binary = build(design, arguments.bench, arguments.out)

    misses = 0
    print(f"{'run':<10}{'edge':<7}{'POWER_WINDOW ns':>17}{'cycle':>8}{'cycle x period':>16}{'FIGURE ns':>12}")
    for workload in WORKLOADS:
        windows, figures = run(binary, workload, arguments.period, arguments.out)
        for edge in ("start", "end"):
            text, cycle = windows[edge]
            expected = cycle * period_ps
            exact = picoseconds(text) == expected and picoseconds(figures[edge]) == expected
            misses += not exact
            print(f"{workload:<10}{edge:<7}{text:>17}{cycle:>8}{expected / 1000:>16.3f}{figures[edge]:>12}"
                  f"{'' if exact else '   MISS'}")
    if misses:
        print(f"FAIL windows: {misses} window times differ from their cycle count times {period_ps} ps")
        return 1
    print(f"pass windows: every window time is its cycle count times {period_ps} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
