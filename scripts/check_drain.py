#!/usr/bin/env python3
# Run as: SIMULATE="..." python3 scripts/check_drain.py --out FOLDER [--design JSON] [--period NS] [--limit N] [--rtl FOLDER]
import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys

MODELS = ["tb/icg_model.sv", "tb/and_model.sv", "tb/fakeram_256x128.sv"]
PROBE = "tests/drain_probe.sv"
LANES = 8
TIME_LIMIT_S = 300
LANE_LINE = re.compile(r"DRAIN lane (\d+) closings (\d+) max (?:(\d+) cycles from cycle \d+|none) words (\d+) skipped (\d+)$")


def run_name(plusargs):
    test = re.search(r"\+test=(\S+)", plusargs)
    seed = re.search(r"\+seed=(\d+)", plusargs)
    return (test.group(1) if test else "run") + (f"_seed{seed.group(1)}" if seed else "")


def label(plusargs):
    return " ".join(word.lstrip("+") for word in plusargs.split() if not word.startswith("+sram_fault="))


# The simulator runs in a session of its own, so that a time-out ends its children as well.
def simulate(arguments):
    with subprocess.Popen(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                          start_new_session=True) as process:
        try:
            output, _ = process.communicate(timeout=TIME_LIMIT_S)
            return output, process.returncode
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            output, _ = process.communicate()
            return output + f"\ntimed out after {TIME_LIMIT_S} s\n", None


# One bench run under the probe. Returns the lane figures and the probe's verdict, or None and the reason
# that the run cannot be judged.
def judge(lines, returncode, limit):
    if returncode is None:
        return None, f"timed out after {TIME_LIMIT_S} s"
    if returncode != 0:
        return None, f"simulation exit {returncode}"
    if "BENCH PASS" not in lines:
        return None, "the bench did not pass"
    lanes = {}
    for line in lines:
        if not line.startswith("DRAIN lane "):
            continue
        match = LANE_LINE.match(line)
        if not match:
            return None, f"line not understood: {line}"
        lane = int(match.group(1))
        if lane in lanes:
            return None, f"lane {lane} reported twice"
        longest = int(match.group(3)) if match.group(3) is not None else None
        lanes[lane] = (int(match.group(2)), longest, int(match.group(4)), int(match.group(5)))
    if sorted(lanes) != list(range(LANES)):
        return None, f"DRAIN lines for lanes {sorted(lanes)}, not 0 to {LANES - 1}"
    if not any(line.startswith("DRAIN max ") for line in lines):
        return None, "no DRAIN max line"
    verdicts = [line for line in lines if line in ("DRAIN PASS", "DRAIN FAIL")]
    if len(verdicts) != 1:
        return None, f"{len(verdicts)} DRAIN verdicts"

    # the figures are held to the same rules, so that a probe that passes too easily is caught here
    unseen = any(words > 0 and closings == 0 for closings, _, words, _ in lanes.values())
    longest = max((value for _, value, _, _ in lanes.values() if value is not None), default=None)
    if verdicts[0] == "DRAIN PASS" and (unseen or longest is None or longest > limit):
        return None, "DRAIN PASS against the lane figures"
    return lanes, verdicts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="eco/prx_eco1.json")
    parser.add_argument("--period", help="core clock period in ns, by default the design's")
    parser.add_argument("--limit", type=int, default=12, help="longest drain allowed, in cycles")
    parser.add_argument("--rtl", help="folder from which every design file is taken by its name")
    args = parser.parse_args()

    command = shlex.split(os.environ.get("SIMULATE", ""))
    if not command:
        print("FAIL drain: SIMULATE names no simulator command")
        return 2
    try:
        with open(args.design) as handle:
            design = json.load(handle)
        files = design["files"]
        bench_files = design["bench"]["files"]
        runs = design["bench"]["plusargs"]
        clocks = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL drain: {args.design}: {error}")
        return 2
    if not runs:
        print(f"FAIL drain: {args.design} lists no bench runs")
        return 2
    period = args.period or (str(clocks[0]) if len(clocks) == 1 else None)
    if period is None:
        print(f"FAIL drain: {args.design} has no single clock on port clk, and no --period was given")
        return 2
    if args.rtl:
        files = [os.path.join(args.rtl, os.path.basename(path)) for path in files]
    sources = files + MODELS + bench_files + [PROBE]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        print(f"FAIL drain: missing {', '.join(missing)}")
        return 2
    print(f"design: {args.design}{f' with the files of {args.rtl}' if args.rtl else ''}, "
          f"{len(runs)} runs at {period} ns, limit {args.limit} cycles")

    # RUNS
    os.makedirs(args.out, exist_ok=True)
    print(f"{'run':<22}{'max':>5}  {'lane maxima':<26}{'closings':>9}{'skipped':>9}  verdict")
    failed = []
    worst = -1
    worst_runs = []
    for index, plusargs in enumerate(runs, 1):
        name = label(plusargs)
        log = os.path.join(args.out, f"{index:02d}_{run_name(plusargs)}.log")
        arguments = shlex.split(plusargs) + [f"+period_ns={period}", f"+drain_limit={args.limit}"]
        try:
            output, returncode = simulate(command + ["drain_probe"] + sources + arguments)
        except OSError as error:
            print(f"FAIL drain: {error}")
            return 2
        with open(log, "w") as handle:
            handle.write(output)
        lines = output.splitlines()
        lanes, verdict = judge(lines, returncode, args.limit)

        if lanes is None:
            failed.append(name)
            print(f"{name:<22}{'-':>5}  {'-':<26}{'-':>9}{'-':>9}  FAIL, {verdict}, see {log}")
            continue
        maxima = [lanes[lane][1] for lane in range(LANES)]
        longest = max((value for value in maxima if value is not None), default=None)
        closings = sum(lanes[lane][0] for lane in range(LANES))
        skipped = sum(lanes[lane][3] for lane in range(LANES))
        text = " ".join("-" if value is None else str(value) for value in maxima)
        shown = "-" if longest is None else str(longest)
        if verdict == "DRAIN PASS":
            print(f"{name:<22}{shown:>5}  {text:<26}{closings:>9}{skipped:>9}  pass")
        else:
            failed.append(name)
            print(f"{name:<22}{shown:>5}  {text:<26}{closings:>9}{skipped:>9}  FAIL, see {log}")
            for line in lines:
                if line.startswith("DRAIN FAIL "):
                    print(f"    {line}")
        if longest is not None and longest > worst:
            worst = longest
            worst_runs = [name]
        elif longest is not None and longest == worst:
            worst_runs.append(name)

    where = f"max {worst} cycles in {', '.join(worst_runs)}" if worst >= 0 else "no closing measured"
    if failed:
        print(f"FAIL drain: {len(failed)} of {len(runs)} runs at {period} ns, {where}, limit {args.limit}")
        return 1
    print(f"pass drain: {len(runs)} runs at {period} ns, {where}, limit {args.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
