#!/usr/bin/env python3

import argparse
import concurrent.futures
import glob
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORKLOADS = ("idle", "partial", "full")
LIMITS = {"idle": 0.15, "partial": 0.38}
MACRO = "fakeram_256x128"
MACRO_DESELECTED_MW = 0.2
LEAST_ANNOTATED = 0.95
SIMULATION_TIMEOUT_S = 1800


class PowerError(Exception):
    pass


def flow_home():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    if not os.path.isdir(home):
        raise PowerError(f"FLOW_HOME {home} not found")
    return home


def liberty_files(corner):
    folder = os.path.join(flow_home(), "platforms/asap7/lib/NLDM")
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(f"{folder}/asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
            if len(found) != 1:
                raise PowerError(f"expected one {group} {vt} {corner} library in {folder}, found {len(found)}")
            files.append(found[0])
    return files


# BUILD SETTINGS
# A build's core period, bank figure and functional SDC come from its sign-off configuration
# and the files that this includes, and the layout's own settings from flow/NAME/settings.tcl.

def root_path(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def read_config(path, parents=()):
    if os.path.abspath(root_path(path)) in parents:
        raise PowerError(f"{path} includes itself")
    if not os.path.isfile(root_path(path)):
        raise PowerError(f"no sign-off configuration {path}")
    try:
        with open(root_path(path), "rb") as handle:
            config = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise PowerError(f"{path}: {error}")
    included = config.pop("include", [])
    merged = {}
    for other in [included] if isinstance(included, str) else included:
        merge_config(merged, read_config(other, parents + (os.path.abspath(root_path(path)),)), other)
    return merge_config(merged, config, path)


def merge_config(into, other, source, prefix=""):
    for key, value in other.items():
        if key not in into:
            into[key] = value
        elif isinstance(value, dict) and isinstance(into[key], dict):
            merge_config(into[key], value, source, f"{prefix}{key}.")
        elif isinstance(value, list) and isinstance(into[key], list):
            into[key] = into[key] + value
        elif value != into[key]:
            raise PowerError(f"{source} sets {prefix}{key} to {value!r}, an included file to {into[key]!r}")
    return into


def build_settings(design_dir, config_path):
    name = os.path.basename(os.path.normpath(design_dir))
    config_path = config_path or f"signoff/{name}.toml"
    config = read_config(config_path)

    macro_mw = config.get("power", {}).get("macro_mw", {}).get(MACRO)
    if isinstance(macro_mw, bool) or not isinstance(macro_mw, (int, float)) or macro_mw <= 0:
        raise PowerError(f"{config_path} and its includes give no positive [power] macro_mw for {MACRO}")

    description = config.get("design")
    if not isinstance(description, str):
        raise PowerError(f"{config_path} and its includes name no design description")
    if not os.path.isfile(root_path(description)):
        raise PowerError(f"design description {description} of {config_path} not found")
    try:
        with open(root_path(description)) as handle:
            clocks = json.load(handle).get("clocks") or []
    except json.JSONDecodeError as error:
        raise PowerError(f"{description}: {error}")
    if not clocks or not isinstance(clocks[0].get("period_ns"), (int, float)) or "port" not in clocks[0]:
        raise PowerError(f"{description} gives no port and period_ns for its first clock")

    modes = config.get("mode") or []
    sdc = modes[0].get("sdc") if modes else None
    sdc = [sdc] if isinstance(sdc, str) else sdc
    if not sdc:
        raise PowerError(f"{config_path} and its includes give no SDC for a first [[mode]]")
    if not os.path.isfile(root_path(sdc[0])):
        raise PowerError(f"SDC {sdc[0]} of mode {modes[0].get('name')} in {config_path} not found")

    settings = ["flow/settings.tcl"]
    if os.path.isfile(root_path(f"flow/{name}/settings.tcl")):
        settings.append(f"flow/{name}/settings.tcl")
    return {"config": config_path, "description": description, "clock": clocks[0]["port"],
            "period_ns": float(clocks[0]["period_ns"]), "macro_mw": float(macro_mw), "sdc": sdc[0],
            "mode": modes[0].get("name"), "settings": settings}


def settings_lines(build):
    return [f"config {build['config']}",
            f"period {build['period_ns']:g} ns, clock {build['clock']} of {build['description']}",
            f"bank {MACRO} {build['macro_mw']:.3f} mW accessed, {MACRO_DESELECTED_MW:.3f} mW deselected",
            f"sdc {build['sdc']}, mode {build['mode']}",
            f"settings {' '.join(build['settings'])}"]


# CELL MODELS
# Models come from the Liberty functions of the cells that the netlist uses, so both
# threshold flavours simulate alike. Clock gates take the project's latch model.

def netlist_cells(netlist):
    cells = set()
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                cells.add(match.group(1))
    if not cells:
        raise PowerError(f"no cell instances found in {netlist}")
    return cells


def threshold_counts(netlist):
    counts = {"R": 0, "L": 0, "SL": 0}
    pattern = re.compile(r"^\s*[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL)\s+\S+\s*\(")
    skipped = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and not skipped.match(line):
                counts[match.group(1)] += 1
    return counts


def read_liberty_cells(files, wanted):
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    name = match.group(1)
                    cell = {"pins": {}, "ff": None, "gate": False} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = cell["pins"].setdefault(match.group(1), {})
                    continue
                match = re.match(r"\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell["ff"] = {"state": match.group(1), "inverse": match.group(2)}
                    continue
                match = re.match(r"\s*(direction|function|clocked_on|next_state)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if match:
                    key, value = match.groups()
                    if key in ("clocked_on", "next_state"):
                        cell["ff"][key] = value
                    elif pin is not None:
                        pin[key] = value
                    continue
                if "clock_gating_integrated_cell" in line:
                    cell["gate"] = True
    return cells


def verilog_expression(function):
    if "'" in function:
        raise PowerError(f"cannot convert Liberty function {function}")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def write_models(netlist, out_dir):
    used = netlist_cells(netlist)
    library = read_liberty_cells(liberty_files("TT"), used)
    with open(os.path.join(ROOT, "tb/icg_model.sv")) as handle:
        gate_model = handle.read()
    if "ICGx1_ASAP7_75t_R" not in gate_model:
        raise PowerError("tb/icg_model.sv does not define ICGx1_ASAP7_75t_R")

    text = []
    for name in sorted(used):
        if name == MACRO:
            continue
        if name not in library and re.match(r"(DECAP|FILLER|TAPCELL)", name):
            text.append(f"module {name};\nendmodule")
            continue
        if name not in library:
            raise PowerError(f"cell {name} of the netlist is in no TT library")
        cell = library[name]
        if cell["gate"]:
            text.append(gate_model.replace("ICGx1_ASAP7_75t_R", name))
            continue
        inputs = sorted(p for p, v in cell["pins"].items() if v.get("direction") == "input")
        outputs = sorted(p for p, v in cell["pins"].items() if v.get("direction") == "output")
        ports = outputs + inputs
        text.append(f"module {name} ({', '.join(ports)});")
        for port in outputs:
            text.append(f"  output {port};")
        for port in inputs:
            text.append(f"  input {port};")
        if cell["ff"]:
            ff = cell["ff"]
            text.append(f"  reg {ff['state']};")
            text.append(f"  wire {ff['inverse']} = ~{ff['state']};")
            text.append(f"  always @(posedge {ff['clocked_on']}) {ff['state']} <= {verilog_expression(ff['next_state'])};")
        for port in outputs:
            function = cell["pins"][port].get("function")
            if function is None and name.startswith("TIELO"):
                function = "1'b0"
            elif function is None and name.startswith("TIEHI"):
                function = "1'b1"
            elif function is None:
                raise PowerError(f"output {port} of {name} has no function")
            else:
                function = verilog_expression(function)
            text.append(f"  assign {port} = {function};")
        text.append("endmodule")
    path = os.path.join(out_dir, "cells.v")
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    return path, len(used)


# SIMULATION

def run_logged(command, log, timeout, cwd=ROOT, env=None):
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                    timeout=timeout, env=env).returncode
        except subprocess.TimeoutExpired:
            raise PowerError(f"{command[0]} timed out after {timeout} s, see {log}")
    if status != 0:
        raise PowerError(f"{command[0]} exited {status}, see {log}")
    return time.time() - start


def simulation_netlist(netlist, out_dir):
    # Verilog keeps instance and net names apart, but the simulator refuses an instance
    # named like a net, so such instances get a suffix in the simulated copy. Nets keep
    # their names, and the activity is recorded on nets.
    with open(netlist) as handle:
        text = handle.read()
    nets = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M))
    instance = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+|[A-Za-z_]\w*)(\s*\()", re.M)
    renamed = []

    def rename(match):
        if match.group(2) in nets and not match.group(1).strip() in ("module", "input", "output", "wire"):
            renamed.append(match.group(2))
            return match.group(1) + match.group(2) + "_cell" + match.group(3)
        return match.group(0)

    text = instance.sub(rename, text)
    path = os.path.join(out_dir, "netlist.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path, renamed


def build_simulation(netlist, rtl_dir, out_dir, threads):
    models, cell_types = write_models(netlist, out_dir)
    netlist, renamed = simulation_netlist(netlist, out_dir)
    if renamed:
        print(f"renamed for the simulator: {len(renamed)} instances named like nets ({', '.join(renamed[:4])})")
    package = os.path.join(rtl_dir, "prx_pkg.sv")
    sram = os.path.join(ROOT, "tb/fakeram_256x128.sv")
    for path in (package, sram, netlist):
        if not os.path.isfile(path):
            raise PowerError(f"missing {path}")
    obj = os.path.join(out_dir, "obj")
    sources = [package, os.path.join(ROOT, "tb/prx_model.sv"), os.path.join(ROOT, "tb/prx_tb.sv"),
               sram, models, netlist, os.path.join(ROOT, "tests/power_top.sv")]
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "power_top",
               "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps", "-Mdir", obj,
               ] + sources
    binary = os.path.join(obj, "Vpower_top")

    # The build is kept while its sources and command are unchanged
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(out_dir, "build.sha256")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        return binary, cell_types, renamed, 0.0
    if os.path.exists(stamp):
        os.remove(stamp)
    seconds = run_logged(command, os.path.join(out_dir, "build.log"), 3600,
                         env=dict(os.environ, OPT_FAST="-O1", OPT_SLOW="-O0", OPT_GLOBAL="-O1"))
    if not os.path.isfile(binary):
        raise PowerError(f"the simulator left no {binary}")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary, cell_types, renamed, seconds


def read_run_log(log, workload, whole_run, period_ns):
    with open(log) as handle:
        lines = handle.read().splitlines()
    errors = [line for line in lines if line.startswith("ERROR") or "BENCH FAIL" in line]
    if errors:
        raise PowerError(f"{workload} run failed: {errors[0]} (see {log})")
    if whole_run and "BENCH PASS" not in lines:
        raise PowerError(f"{workload} run ended without BENCH PASS (see {log})")
    result = {"enables": {}, "window_enables": {}, "window": {}, "lines": [], "clock_ps": None}
    for line in lines:
        match = re.match(r"CLOCK clk period (\d+) ps", line)
        if match:
            result["clock_ps"] = int(match.group(1))
        if line.startswith("LINE "):
            result["lines"].append(line[len("LINE "):])
        match = re.match(r"POWER_WINDOW (start|end) ([0-9.]+) ns (\d+) cycle", line)
        if match:
            result["window"][match.group(1)] = (float(match.group(2)), int(match.group(3)))
        match = re.match(r"SRAM_ENABLES (\S+) (\d+)$", line)
        if match:
            result["enables"][macro_name(match.group(1))] = int(match.group(2))
        match = re.match(r"SRAM_WINDOW_ENABLES (\S+) (\d+)$", line)
        if match:
            result["window_enables"][macro_name(match.group(1).rsplit(".", 1)[0])] = int(match.group(2))
    if result["clock_ps"] != round(period_ns * 1000):
        raise PowerError(f"{workload} run clocked at {result['clock_ps']} ps, not at the build's "
                         f"{period_ns:g} ns (see {log})")
    if set(result["window"]) != {"start", "end"}:
        raise PowerError(f"{workload} run printed no activity window (see {log})")
    if len(result["enables"]) != 16 or len(result["window_enables"]) != 16:
        raise PowerError(f"{workload} run gave {len(result['enables'])} SRAM counts and "
                         f"{len(result['window_enables'])} window counts, expected 16 (see {log})")
    return result


def window_activity(raw, trace, window_ps, renamed):
    # The simulator's SAIF counts toggles from $dumpvars on, but its DURATION and T0 run
    # from time zero, so the time before the window is taken off both.
    with open(raw) as handle:
        text = handle.read()
    match = re.search(r"\(DURATION (\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE 1ps\)", text)
    if not match or not timescale:
        raise PowerError(f"{raw} has no DURATION or a timescale other than 1ps")
    duration = int(match.group(1))
    start = duration - window_ps
    if not 0 <= start < duration:
        raise PowerError(f"{raw} lasts {duration} ps, shorter than its window of {window_ps} ps")

    def shift(found):
        return f"(T0 {max(int(found.group(1)) - start, 0)})"

    text = text.replace(match.group(0), f"(DURATION {window_ps})", 1)
    text = re.sub(r"\(T0 (\d+)\)", shift, text)
    for name in renamed:
        text = text.replace(f"(INSTANCE {name.lstrip(chr(92))}_cell\n", f"(INSTANCE {name.lstrip(chr(92))}\n")

    # Packages come out as further top instances, which the SAIF reader refuses
    kept = []
    skipping = False
    for line in text.splitlines():
        top = re.match(r"^ \(INSTANCE (\S+)", line)
        if top and top.group(1) != "power_top":
            skipping = True
        if not skipping:
            kept.append(line)
        elif line == " )":
            skipping = False
    text = "\n".join(kept) + "\n"
    with open(trace, "w") as handle:
        handle.write(text)


def simulate(binary, renamed, workload, out_dir, period_ns):
    raw = os.path.join(out_dir, f"{workload}.raw.saif")
    trace = os.path.join(out_dir, f"{workload}.saif")
    for path in (raw, trace):
        if os.path.exists(path):
            os.remove(path)
    seconds = 0.0
    runs = {}
    for kind, plusargs in (("window", [f"+power_trace={raw}"]), ("bench", [])):
        log = os.path.join(out_dir, f"{workload}.{kind}.log")
        seconds += run_logged([binary, f"+test={workload}", f"+period_ns={period_ns:g}", "+verilator+rand+reset+0"]
                              + plusargs, log, SIMULATION_TIMEOUT_S)
        runs[kind] = read_run_log(log, workload, kind == "bench", period_ns)
    if not os.path.isfile(raw) or os.path.getsize(raw) == 0:
        raise PowerError(f"{workload} run wrote no activity file {raw}")

    window = runs["window"]["window"]
    if window != runs["bench"]["window"]:
        raise PowerError(f"{workload}: the traced run and the whole run have different windows")
    window_ps = round((window["end"][0] - window["start"][0]) * 1000)
    window_activity(raw, trace, window_ps, renamed)
    return {"trace": trace, "seconds": seconds, "gates": lane_gate_transitions(trace),
            "enables": runs["bench"]["enables"],
            "window_enables": runs["bench"]["window_enables"], "lines": runs["bench"]["lines"],
            "window_cycles": window["end"][1] - window["start"][1], "window_ns": window_ps / 1000}


def lane_gate_transitions(trace):
    # Every clock gate cell of a lane, found in the windowed activity by its GCLK pin, with the
    # transitions of that pin in the window.
    gates = {}
    transitions = {}
    instance = None
    with open(trace) as handle:
        for line in handle:
            match = re.match(r"^\s*\(INSTANCE (\S+)$", line)
            if match:
                instance = match.group(1)
                continue
            match = re.match(r"^\s*\(GCLK \(T0 \d+\).*\(TC (\d+)\)\)$", line)
            if match and instance:
                lane = re.match(r"^gen_lane\[(\d+)\]\.", instance)
                if lane:
                    number = int(lane.group(1))
                    gates[number] = gates.get(number, 0) + 1
                    transitions[number] = transitions.get(number, 0) + int(match.group(1))
    if not gates:
        raise PowerError(f"{trace} holds no clock gate of any lane")
    return {lane: (gates[lane], transitions[lane]) for lane in gates}


def macro_name(path):
    match = re.search(r"gen_lane\[(\d+)\]\.u_lane\.u_mem\.u_bank_([ab])", path)
    if not match:
        raise PowerError(f"unexpected SRAM instance {path}")
    return f"lane {match.group(1)} bank {match.group(2).upper()}"


# POWER

def measure(workload, simulation, design, build, out_dir):
    report = os.path.join(out_dir, f"{workload}.power.rpt")
    log = os.path.join(out_dir, f"{workload}.openroad.log")
    env = dict(os.environ, POWER_NETLIST=design["netlist"], POWER_SPEF=design["spef"],
               POWER_SAIF=simulation["trace"], POWER_SCOPE="power_top/bench/dut", POWER_REPORT=report,
               POWER_SETTINGS=" ".join(build["settings"]), FLOW_HOME=flow_home(), SDC=build["sdc"])
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
               os.path.join(ROOT, "scripts/power_ratio.tcl")]
    try:
        run_logged(command, log, 3600, env=env)
    except PowerError:
        with open(log) as handle:
            unmodelled = [line.split(" ", 1)[1].strip() for line in handle if line.startswith("POWER_UNMODELLED")]
        if unmodelled:
            raise PowerError(f"{workload}: {unmodelled[0]} (see {log})")
        raise

    # The SDC's period sets the activity of clock pins, so it must be the period that the bench ran at
    with open(log) as handle:
        clocks = dict(re.findall(r"^POWER_CLOCK (\S+) (\d+) ps$", handle.read(), re.M))
    if build["clock"] not in clocks:
        raise PowerError(f"{workload}: {build['sdc']} defines no clock on {build['clock']} (see {log})")
    if int(clocks[build["clock"]]) != round(build["period_ns"] * 1000):
        raise PowerError(f"{workload}: {build['sdc']} clocks {build['clock']} at {clocks[build['clock']]} ps, "
                         f"the bench at {build['period_ns']:g} ns (see {log})")
    return read_power_report(report)


def read_power_report(path):
    if not os.path.isfile(path):
        raise PowerError(f"no power report {path}")
    groups = {}
    sources = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 6 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                try:
                    groups[fields[0]] = float(fields[4])
                except ValueError:
                    raise PowerError(f"unreadable power line in {path}: {line.strip()}")
            match = re.match(r"^(\w+)\s+(\d+)$", line.strip())
            if match:
                sources[match.group(1)] = int(match.group(2))
    missing = [g for g in ("Sequential", "Combinational", "Clock", "Macro", "Total") if g not in groups]
    if missing:
        raise PowerError(f"power report {path} lacks {', '.join(missing)}")
    if "saif" not in sources or "unannotated" not in sources:
        raise PowerError(f"power report {path} gives no annotated pin count")
    annotated = sources["saif"] / sum(sources.values())
    return {"groups": groups, "cells_mw": (groups["Total"] - groups["Macro"]) * 1e3, "annotated": annotated}


# REPORT AND CHECK

def write_report(path, context, build, results):
    lines = [f"design {context['design']}", f"rtl {context['rtl']}", f"commit {context['commit']}"]
    lines += settings_lines(build)
    counts = threshold_counts(os.path.join(context["design"], "final.v"))
    lines.append(f"cells by threshold voltage: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} "
                 f"(fill, decap and taps aside)")
    lines += [f"corner TT, activity from the simulator over each run's window", ""]
    lines.append(f"{'workload':<10}{'cycles':>8}{'cells mW':>11}{'seq mW':>9}{'comb mW':>9}{'clock mW':>10}"
                 f"{'annotated':>11}{'SRAM mW':>9}")
    for workload in WORKLOADS:
        result = results[workload]
        groups = result["groups"]
        lines.append(f"{workload:<10}{result['window_cycles']:>8}{result['cells_mw']:>11.3f}"
                     f"{groups['Sequential'] * 1e3:>9.3f}{groups['Combinational'] * 1e3:>9.3f}"
                     f"{groups['Clock'] * 1e3:>10.3f}{result['annotated'] * 100:>10.1f}%"
                     f"{result['sram_mw']:>9.2f}")
    lines.append("")
    for workload in WORKLOADS:
        lines.append(f"power {workload} {results[workload]['cells_mw']:.4f} mW")
    for workload in WORKLOADS:
        lines.append(f"annotated {workload} {results[workload]['annotated'] * 100:.2f}%")
    lines.append("")
    for workload in WORKLOADS:
        lines += [f"line {workload} {line}" for line in results[workload]["lines"]]
    lines.append("")
    lines.append(f"{'SRAM':<14}" + "".join(f"{w + ' run':>12}{w + ' window':>15}" for w in WORKLOADS))
    for macro in sorted(results["idle"]["enables"]):
        lines.append(f"{macro:<14}" + "".join(f"{results[w]['enables'][macro]:>12}{results[w]['window_enables'][macro]:>15}"
                                               for w in WORKLOADS))
    lines.append("")
    for workload in WORKLOADS:
        for lane, (gates, transitions) in sorted(results[workload]["gates"].items()):
            lines.append(f"clock {workload} window lane_{lane} {gates} gates {transitions} transitions")
    lines.append("")
    for workload in WORKLOADS:
        for macro in sorted(results[workload]["window_enables"]):
            lines.append(f"enables {workload} window {macro.replace(' ', '_')} {results[workload]['window_enables'][macro]}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check_report(path):
    power = {}
    annotated = {}
    window = {}
    clocks = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"power (\w+) ([-0-9.eE+]+) mW$", line.strip())
            if match:
                power[match.group(1)] = float(match.group(2))
            match = re.match(r"annotated (\w+) ([-0-9.eE+]+)%$", line.strip())
            if match:
                annotated[match.group(1)] = float(match.group(2)) / 100
            match = re.match(r"enables (\w+) window (\S+) (\d+)$", line.strip())
            if match:
                window[(match.group(1), match.group(2))] = int(match.group(3))
            match = re.match(r"clock (\w+) window lane_(\d+) (\d+) gates (\d+) transitions$", line.strip())
            if match:
                clocks[(match.group(1), int(match.group(2)))] = (int(match.group(3)), int(match.group(4)))
    missing = [w for w in WORKLOADS if w not in power or w not in annotated]
    if missing:
        raise PowerError(f"{path} has no power or annotation line for {', '.join(missing)}")
    if power["full"] <= 0:
        raise PowerError(f"{path}: full-load power {power['full']} mW is not positive")
    if not any(key[0] == "idle" for key in window):
        raise PowerError(f"{path} has no SRAM enable counts of the idle window")

    failures = []
    for workload in WORKLOADS:
        if annotated[workload] < LEAST_ANNOTATED:
            failures.append(f"activity: {workload} annotates {annotated[workload]:.1%} of pins, "
                            f"{LEAST_ANNOTATED:.0%} needed")
    ratios = {}
    for workload, limit in LIMITS.items():
        ratios[workload] = power[workload] / power["full"]
        verdict = "pass" if ratios[workload] <= limit else "FAIL"
        print(f"{verdict} power_{workload}: {power[workload]:.3f} mW, {ratios[workload]:.1%} of full "
              f"({power['full']:.3f} mW), {limit:.0%} allowed")
        if verdict == "FAIL":
            failures.append(f"power_{workload}  {ratios[workload]:.0%} of full, {limit:.0%} allowed")
    # The partial run sends words on the last two lanes only, so the other lanes' banks stay deselected
    quiet_lanes = {"idle": range(0, 8), "partial": range(0, 6)}
    for workload, lanes in quiet_lanes.items():
        names = [f"lane_{lane}_bank_{bank}" for lane in lanes for bank in "AB"]
        absent = [name for name in names if (workload, name) not in window]
        if absent and workload == "idle":
            raise PowerError(f"{path} lacks idle window counts of {', '.join(absent)}")
        busy = {name: window[(workload, name)] for name in names if window.get((workload, name))}
        if busy:
            failures.append(f"sram_{workload}  " + ", ".join(f"{m} {c}" for m, c in sorted(busy.items()))
                            + f" enables in the {workload} window on lanes without words, none allowed")
        elif not absent:
            print(f"pass sram_{workload}: no SRAM of a lane without words enabled in the {workload} window")

    # A lane without words stops its clocks. Each window opens after the drain, so no gate of such a
    # lane may pass an edge in it.
    for workload, lanes in quiet_lanes.items():
        absent = [str(lane) for lane in lanes if clocks.get((workload, lane), (0, 0))[0] == 0]
        if absent:
            raise PowerError(f"{path} gives no clock gates of lanes {', '.join(absent)} in the {workload} window")
        running = {lane: clocks[(workload, lane)] for lane in lanes if clocks[(workload, lane)][1] > 0}
        if running:
            failures.append(f"clock_{workload}  " + ", ".join(f"lane_{lane} {transitions} transitions on {gates} gates"
                                                             for lane, (gates, transitions) in sorted(running.items()))
                            + f" in the {workload} window on lanes without words, none allowed")
        else:
            gates = sum(clocks[(workload, lane)][0] for lane in lanes)
            print(f"pass clock_{workload}: none of the {gates} clock gates of lanes without words passed an edge "
                  f"in the {workload} window")
    return failures


def design_context(design_dir, rtl_dir):
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip() or "unknown"
    return {"design": design_dir, "rtl": rtl_dir, "commit": commit}


def run(arguments):
    design_dir = arguments.design
    build = build_settings(design_dir, arguments.config)
    print("\n".join(settings_lines(build)))
    design = {"netlist": os.path.join(design_dir, "final.v"), "spef": os.path.join(design_dir, "final.spef")}
    for path in design.values():
        if not os.path.isfile(path):
            raise PowerError(f"missing {path}")
    rtl_dir = arguments.rtl_dir or (os.path.join(design_dir, "rtl")
                                    if os.path.isfile(os.path.join(design_dir, "rtl/prx_pkg.sv")) else "rtl")
    out_dir = arguments.out
    os.makedirs(out_dir, exist_ok=True)

    binary, cell_types, renamed, seconds = build_simulation(design["netlist"], rtl_dir, out_dir, arguments.threads)
    print(f"simulator build: {cell_types} cell types, {seconds:.0f} s")

    results = {}
    workers = max(1, min(arguments.threads, len(WORKLOADS)))
    with concurrent.futures.ThreadPoolExecutor(workers) as pool:
        simulations = dict(zip(WORKLOADS, pool.map(lambda w: simulate(binary, renamed, w, out_dir, build["period_ns"]),
                                                   WORKLOADS)))
        for workload, simulation in simulations.items():
            print(f"{workload}: {simulation['window_cycles']} cycles in the window, simulated in "
                  f"{simulation['seconds']:.0f} s")
        powers = dict(zip(WORKLOADS, pool.map(lambda w: measure(w, simulations[w], design, build, out_dir),
                                              WORKLOADS)))
    for workload in WORKLOADS:
        results[workload] = {**simulations[workload], **powers[workload]}
        cycles = results[workload]["window_cycles"]
        results[workload]["sram_mw"] = sum(
            build["macro_mw"] * count / cycles + MACRO_DESELECTED_MW * (1 - count / cycles)
            for count in results[workload]["window_enables"].values())

    report = os.path.join(out_dir, "power_ratio.rpt")
    write_report(report, design_context(design_dir, rtl_dir), build, results)
    with open(report) as handle:
        print(handle.read(), end="")
    return report


# LEAKAGE
# Leakage of the routed netlist at the slow corner SS, and at TT beside it, from the libraries
# that the build's settings choose for each corner (corner_libraries and tree_libraries), as
# the power run chooses them at TT. No activity is read, and there is no limit to judge.
#
# The ASAP7 cells give their leakage per input and output state ("when" conditions) and once
# without a condition, the mean of the states. OpenSTA weighs the states by the probabilities
# that it propagates, taking the output pin in a condition as independent of the inputs, so
# the weights of a cell's states add up to less than one and its figure lies below the mean
# (about half of it for an inverter). The figures of record are therefore the Liberty's
# unconditional leakage of each instance's cell, summed; OpenSTA's report_power figures
# follow them for comparison. The SRAM macro has one view, read at every corner.

LEAKAGE_CORNERS = ("SS", "TT")
FLAVOURS = ("R", "L", "SL")
POWER_UNITS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}
LEAKAGE_AGREEMENT = 1e-4          # relative, OpenSTA's instance sums against its report's groups


def liberty_leakage(files, wanted):
    # Per file, the library's name, conditions and leakage unit; per wanted cell, its
    # unconditional leakage in watts and the file that it came from (the first that has it)
    libraries = {}
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        header = {"path": path}
        scale = None
        cell = block = None
        unconditional = {}
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*library\s*\(\s*\"?([A-Za-z0-9_.]+)\"?\s*\)", line)
                if match:
                    header["name"] = match.group(1)
                    continue
                match = re.match(r"\s*(nom_voltage|nom_temperature|default_operating_conditions)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if match and cell is None:
                    header[match.group(1)] = match.group(2).strip()
                    continue
                match = re.match(r"\s*leakage_power_unit\s*:\s*\"?\s*([0-9.]+)\s*([a-zA-Z]+)\"?\s*;", line)
                if match:
                    if match.group(2) not in POWER_UNITS:
                        raise PowerError(f"{path}: unknown leakage_power_unit {match.group(1)}{match.group(2)}")
                    scale = float(match.group(1)) * POWER_UNITS[match.group(2)]
                    continue
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in wanted and match.group(1) not in cells else None
                    block = None
                    if cell:
                        unconditional[cell] = {"groups": [], "cell": None}
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*cell_leakage_power\s*:\s*([-0-9.eE+]+)\s*;", line)
                if match:
                    unconditional[cell]["cell"] = float(match.group(1))
                    continue
                if re.match(r"\s*leakage_power\s*\(\s*\)\s*\{", line):
                    block = {}
                    continue
                if block is not None:
                    match = re.match(r"\s*(value|when)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                    if match:
                        block[match.group(1)] = match.group(2)
                    if "}" in line:
                        if "value" not in block:
                            raise PowerError(f"{path}: a leakage_power group of {cell} has no value")
                        if "when" not in block:
                            unconditional[cell]["groups"].append(float(block["value"]))
                        block = None
        missing = [k for k in ("name", "nom_voltage", "nom_temperature") if k not in header]
        if missing or scale is None:
            raise PowerError(f"{path} states no {', '.join(missing + ([] if scale else ['leakage_power_unit']))}")
        libraries[path] = header
        for name, found in unconditional.items():
            # The unconditional groups, one a supply pin, else the cell's own attribute
            if found["groups"]:
                value = sum(found["groups"])
            elif found["cell"] is not None:
                value = found["cell"]
            else:
                raise PowerError(f"cell {name} of {path} gives no unconditional leakage")
            cells[name] = {"watts": value * scale, "library": path}
    return libraries, cells


def read_leakage_report(path):
    if not os.path.isfile(path):
        raise PowerError(f"no power report {path}")
    groups = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 6 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                try:
                    groups[fields[0]] = float(fields[3])
                except ValueError:
                    raise PowerError(f"unreadable power line in {path}: {line.strip()}")
    missing = [g for g in ("Sequential", "Combinational", "Clock", "Macro", "Total") if g not in groups]
    if missing:
        raise PowerError(f"power report {path} lacks {', '.join(missing)}")
    return groups


def read_leakage_cells(path):
    if not os.path.isfile(path):
        raise PowerError(f"no leakage list {path}")
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\w+) (\d+) ([-0-9.eE+]+)$", line.strip())
            if not match:
                raise PowerError(f"unreadable leakage line in {path}: {line.strip()}")
            cells[match.group(1)] = {"count": int(match.group(2)), "opensta": float(match.group(3))}
    if not cells:
        raise PowerError(f"{path} lists no cells")
    return cells


def flavour(name):
    match = re.match(r"^[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL)$", name)
    if not match:
        raise PowerError(f"cell {name} is neither a standard cell of a known threshold flavour nor {MACRO}")
    return match.group(1)


def leakage_corner(corner, design, build, out_dir):
    report = os.path.join(out_dir, f"{corner}.power.rpt")
    listing = os.path.join(out_dir, f"{corner}.cells.txt")
    log = os.path.join(out_dir, f"{corner}.openroad.log")
    for path in (report, listing):
        if os.path.exists(path):
            os.remove(path)
    env = dict(os.environ, POWER_NETLIST=design["netlist"], POWER_SPEF=design["spef"], POWER_CORNER=corner,
               POWER_REPORT=report, POWER_CELLS=listing, POWER_SETTINGS=" ".join(build["settings"]),
               FLOW_HOME=flow_home(), SDC=build["sdc"])
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
               os.path.join(ROOT, "scripts/power_leakage.tcl")]
    try:
        seconds = run_logged(command, log, 3600, env=env)
    except PowerError:
        with open(log) as handle:
            unmodelled = [line.split(" ", 1)[1].strip() for line in handle if line.startswith("POWER_UNMODELLED")]
        if unmodelled:
            raise PowerError(f"{corner}: {unmodelled[0]} (see {log})")
        raise
    with open(log) as handle:
        files = re.findall(r"^POWER_LIBERTY (\S+)$", handle.read(), re.M)
    if not files:
        raise PowerError(f"{corner}: the run names no Liberty file (see {log})")

    # Every standard-cell library is of the corner, and all state the same conditions
    for path in files:
        if not os.path.isfile(path):
            raise PowerError(f"{corner}: Liberty file {path} not found")
        base = os.path.basename(path)
        if base.startswith("asap7sc7p5t_") and f"_{corner}_" not in base:
            raise PowerError(f"{corner}: the settings chose {base}, a library of another corner")
        if not base.startswith("asap7sc7p5t_") and not base.startswith(MACRO + "."):
            raise PowerError(f"{corner}: the settings chose {base}, neither a standard-cell library nor {MACRO}'s")
    groups = read_leakage_report(report)
    cells = read_leakage_cells(listing)
    libraries, models = liberty_leakage(files, set(cells))
    absent = sorted(set(cells) - set(models))
    if absent:
        raise PowerError(f"{corner}: {len(absent)} cell types have no leakage in the libraries read: {' '.join(absent[:6])}")
    standard = {path: header for path, header in libraries.items()
                if os.path.basename(path).startswith("asap7sc7p5t_")}
    conditions = {(h["nom_voltage"], h["nom_temperature"], h.get("default_operating_conditions", "?"))
                  for h in standard.values()}
    if len(conditions) != 1:
        raise PowerError(f"{corner}: the standard-cell libraries state different conditions: {sorted(conditions)}")
    macro_library = [h for path, h in libraries.items() if os.path.basename(path).startswith(MACRO + ".")]

    result = {"seconds": seconds, "groups": groups, "files": files, "conditions": conditions.pop(),
              "macro_conditions": ((macro_library[0]["nom_voltage"], macro_library[0]["nom_temperature"],
                                    macro_library[0].get("default_operating_conditions", "?"))
                                   if macro_library else None),
              "count": {f: 0 for f in FLAVOURS}, "liberty": {f: 0.0 for f in FLAVOURS},
              "opensta": {f: 0.0 for f in FLAVOURS}, "macros": 0, "macro_liberty": 0.0, "macro_opensta": 0.0,
              "types": {}}
    for name, cell in cells.items():
        liberty = cell["count"] * models[name]["watts"]
        if name == MACRO:
            result["macros"] += cell["count"]
            result["macro_liberty"] += liberty
            result["macro_opensta"] += cell["opensta"]
            continue
        kind = flavour(name)
        result["count"][kind] += cell["count"]
        result["liberty"][kind] += liberty
        result["opensta"][kind] += cell["opensta"]
        result["types"][name] = (cell["count"], liberty, cell["opensta"])

    # OpenSTA's instance sums are its report's groups. Its Total row is left aside: at TT it
    # lies 3e-7 W off the sum of its own rows, rounding.
    summed = sum(result["opensta"].values())
    grouped = groups["Sequential"] + groups["Combinational"] + groups["Clock"] + groups.get("Pad", 0.0)
    if abs(summed - grouped) > LEAKAGE_AGREEMENT * max(abs(grouped), 1e-12):
        raise PowerError(f"{corner}: OpenSTA's standard-cell leakage adds up to {summed:.6e} W by instance, "
                         f"to {grouped:.6e} W in its report's groups (see {report})")
    if abs(result["macro_opensta"] - groups["Macro"]) > LEAKAGE_AGREEMENT * max(abs(groups["Macro"]), 1e-12):
        raise PowerError(f"{corner}: OpenSTA's {MACRO} leakage is {result['macro_opensta']:.6e} W, its report's "
                         f"macro group {groups['Macro']:.6e} W (see {report})")
    return result


def write_leakage_report(path, context, build, results, counts):
    ss, tt = results["SS"], results["TT"]
    lines = [f"design {context['design']}", f"commit {context['commit']}"]
    lines += settings_lines(build)
    for corner in LEAKAGE_CORNERS:
        voltage, temperature, condition = results[corner]["conditions"]
        lines.append(f"corner {corner}: {len(results[corner]['files'])} Liberty files, the standard cells' state "
                     f"{voltage} V, {temperature} C ({condition})")
    for corner in LEAKAGE_CORNERS:
        macro = results[corner]["macro_conditions"]
        if macro:
            lines.append(f"{MACRO} at {corner}: its one view, {macro[0]} V, {macro[1]} C ({macro[2]})")
    lines.append(f"{MACRO} has one Liberty view, read at every corner: its leakage at SS is its TT figure, "
                 f"not modelled at SS")
    lines.append(f"cells by threshold voltage: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} "
                 f"(fill, decap and taps aside: no Liberty, no leakage); {ss['macros']} {MACRO}")
    lines.append("figures: the Liberty's unconditional leakage of each instance's cell (the mean of its states), "
                 "summed; OpenSTA's report_power leakage beside them")
    lines.append("")
    lines.append(f"{'flavour':<10}{'cells':>8}{'SS mW':>11}{'TT mW':>11}{'SS/TT':>8}"
                 f"{'OpenSTA SS':>13}{'OpenSTA TT':>13}")
    for kind in FLAVOURS:
        lines.append(f"{kind:<10}{ss['count'][kind]:>8}{ss['liberty'][kind] * 1e3:>11.4f}"
                     f"{tt['liberty'][kind] * 1e3:>11.4f}"
                     f"{ss['liberty'][kind] / tt['liberty'][kind] if tt['liberty'][kind] else 0:>8.2f}"
                     f"{ss['opensta'][kind] * 1e3:>13.4f}{tt['opensta'][kind] * 1e3:>13.4f}")
    totals = {c: sum(results[c]["liberty"].values()) for c in LEAKAGE_CORNERS}
    opensta = {c: sum(results[c]["opensta"].values()) for c in LEAKAGE_CORNERS}
    lines.append(f"{'cells':<10}{sum(ss['count'].values()):>8}{totals['SS'] * 1e3:>11.4f}{totals['TT'] * 1e3:>11.4f}"
                 f"{totals['SS'] / totals['TT']:>8.2f}{opensta['SS'] * 1e3:>13.4f}{opensta['TT'] * 1e3:>13.4f}")
    lines.append(f"{'macros':<10}{ss['macros']:>8}{ss['macro_liberty'] * 1e3:>11.4f}{tt['macro_liberty'] * 1e3:>11.4f}"
                 f"{ss['macro_liberty'] / tt['macro_liberty'] if tt['macro_liberty'] else 0:>8.2f}"
                 f"{ss['macro_opensta'] * 1e3:>13.4f}{tt['macro_opensta'] * 1e3:>13.4f}")
    lines.append("")
    for corner in LEAKAGE_CORNERS:
        groups = results[corner]["groups"]
        lines.append(f"OpenSTA {corner} leakage by group: sequential {groups['Sequential'] * 1e3:.4f} mW, "
                     f"combinational {groups['Combinational'] * 1e3:.4f} mW, clock {groups['Clock'] * 1e3:.4f} mW, "
                     f"macro {groups['Macro'] * 1e3:.4f} mW")
    lines.append("")
    top = sorted(ss["types"].items(), key=lambda item: -item[1][1])[:10]
    lines.append(f"largest SS leakage by cell type: " + ", ".join(f"{name} {count} x {watts * 1e3:.4f} mW"
                                                                   for name, (count, watts, _) in top))
    lines.append("")
    for corner in LEAKAGE_CORNERS:
        result = results[corner]
        lines.append(f"leakage {corner} cells {totals[corner] * 1e3:.6f} mW")
        for kind in FLAVOURS:
            lines.append(f"leakage {corner} {kind} {result['liberty'][kind] * 1e3:.6f} mW")
        lines.append(f"leakage {corner} macros {result['macro_liberty'] * 1e3:.6f} mW")
        lines.append(f"opensta {corner} cells {opensta[corner] * 1e3:.6f} mW")
        for kind in FLAVOURS:
            lines.append(f"opensta {corner} {kind} {result['opensta'][kind] * 1e3:.6f} mW")
        lines.append(f"opensta {corner} macros {result['macro_opensta'] * 1e3:.6f} mW")
    for corner in LEAKAGE_CORNERS:
        lines.append(f"seconds {corner} {results[corner]['seconds']:.0f}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def leakage(arguments):
    start = time.time()
    design_dir = arguments.design
    build = build_settings(design_dir, arguments.config)
    print("\n".join(settings_lines(build)))
    design = {"netlist": os.path.abspath(os.path.join(design_dir, "final.v")),
              "spef": os.path.abspath(os.path.join(design_dir, "final.spef"))}
    for path in design.values():
        if not os.path.isfile(path):
            raise PowerError(f"missing {path}")
    out_dir = os.path.abspath(arguments.out or os.path.join(
        "build/power", os.path.basename(os.path.normpath(design_dir)), "leakage"))
    os.makedirs(out_dir, exist_ok=True)
    counts = threshold_counts(design["netlist"])

    workers = max(1, min(arguments.threads, len(LEAKAGE_CORNERS)))
    with concurrent.futures.ThreadPoolExecutor(workers) as pool:
        results = dict(zip(LEAKAGE_CORNERS, pool.map(lambda c: leakage_corner(c, design, build, out_dir),
                                                      LEAKAGE_CORNERS)))
    for corner in LEAKAGE_CORNERS:
        if results[corner]["count"] != counts:
            raise PowerError(f"{corner}: the run counts cells by flavour {results[corner]['count']}, "
                             f"{design['netlist']} {counts}")
        print(f"{corner}: openroad {results[corner]['seconds']:.0f} s")

    report = os.path.join(out_dir, "leakage.rpt")
    write_leakage_report(report, design_context(design_dir, "-"), build, results, counts)
    with open(report) as handle:
        print(handle.read(), end="")
    print(f"leakage measured in {time.time() - start:.0f} s")
    return report


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--design", default="build/prx")
    run_parser.add_argument("--config", help="sign-off configuration, signoff/NAME.toml of the build by default")
    run_parser.add_argument("--rtl-dir")
    run_parser.add_argument("--out", default="build/power")
    run_parser.add_argument("--threads", type=int, default=4)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("report")
    leakage_parser = commands.add_parser("leakage", help="leakage at SS and TT, no limit to judge")
    leakage_parser.add_argument("--design", default="build/prx")
    leakage_parser.add_argument("--config", help="sign-off configuration, signoff/NAME.toml of the build by default")
    leakage_parser.add_argument("--out", help="build/power/NAME/leakage by default")
    leakage_parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    if arguments.command == "leakage":
        try:
            leakage(arguments)
        except PowerError as error:
            print(f"ERROR {error}")
            return 2
        except (OSError, ValueError, KeyError) as error:
            print(f"ERROR {type(error).__name__}: {error}")
            return 2
        return 0
    try:
        report = run(arguments) if arguments.command == "run" else arguments.report
        if not os.path.isfile(report):
            raise PowerError(f"no report {report}")
        failures = check_report(report)
    except PowerError as error:
        print(f"ERROR {error}")
        return 2
    except (OSError, ValueError, KeyError) as error:
        print(f"ERROR {type(error).__name__}: {error}")
        return 2
    for failure in failures:
        print(f"MISS {failure}")
    print("POWER FAIL" if failures else "POWER PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
