#!/usr/bin/env python3
# Run as: python3 scripts/bench_period.py --config signoff/prx_eco1.toml --period 0.625 --out FOLDER
# Writes a design description and a sign-off configuration under FOLDER that run the bench of CONFIG's
# design with the core clock at PERIOD ns. Only the bench and gatesim checks are meant to be run on them.
import argparse
import json
import os
import sys
import tomllib


def value_text(value):
    if isinstance(value, str):
        return json.dumps(value)
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return str(value)
    if isinstance(value, list):
        return "[" + ", ".join(value_text(item) for item in value) + "]"
    if isinstance(value, dict):
        return "{ " + ", ".join(f"{key} = {value_text(item)}" for key, item in value.items()) + " }"
    sys.exit(f"cannot write {value!r} into a configuration")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.config, "rb") as handle:
        config = tomllib.load(handle)
    if "design" not in config:
        sys.exit(f"{arguments.config} names no design")
    with open(config["design"]) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"{config['design']} has no single clock on port clk")

    # the core clock only: the APB clock keeps its own period
    clocks[0]["period_ns"] = arguments.period
    clocks[0]["target_ns"] = arguments.period

    os.makedirs(arguments.out, exist_ok=True)
    design_path = os.path.join(arguments.out, "design.json")
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    # the files, macros and inserted ports of CONFIG, so that gatesim can run on its netlists too
    lines = ['kind = "block"', 'kit = "asap7"', f'design = "{design_path}"']
    if "patience" in config:
        lines.append(f"patience = {config['patience']}")
    lines.append("")
    for table in ("vars", "files"):
        if table in config:
            lines.append(f"[{table}]")
            lines += [f"{key} = {value_text(value)}" for key, value in config[table].items()]
            lines.append("")
    for table in ("macro", "inserted"):
        for entry in config.get(table, []):
            lines.append(f"[[{table}]]")
            lines += [f"{key} = {value_text(value)}" for key, value in entry.items()]
            lines.append("")
    with open(os.path.join(arguments.out, "bench.toml"), "w") as handle:
        handle.write("\n".join(lines))
    print(f"bench of {config['design']} at {arguments.period} ns: {arguments.out}/bench.toml")


if __name__ == "__main__":
    main()
