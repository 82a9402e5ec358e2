#!/usr/bin/env python3
# Run as: python3 scripts/check_views.py BUILD_FOLDER
import argparse
import hashlib
import re
import sys
from pathlib import Path

TOP = "prx"
CORNERS = ("SS", "TT", "FF")


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


def digest(path):
    sha = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    return sha.hexdigest()


def die_of_def(path):
    units = None
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
                if match and units:
                    x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                    return x0, y0, x1, y1
                if line.startswith("COMPONENTS"):
                    break
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    raise CannotRun(f"{path}: no UNITS and DIEAREA ahead of COMPONENTS")


# NETLIST
def netlist_ports(path):
    text = read_text(path)
    module = re.search(rf"^module\s+{TOP}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise CannotRun(f"{path}: no module {TOP}")
    header, body = module.groups()
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    declared = {name.strip() for name in header.split(",")}
    if not ports or declared != {re.sub(r"\[\d+\]$", "", name) for name in ports}:
        raise CannotRun(f"{path}: port list and declarations of {TOP} differ")

    # Nets that reach a cell pin or an assignment
    used = set()
    for connection in re.findall(r"\.\w+\s*\(\s*([^()]*?)\s*\)", body):
        used.update(part.strip() for part in connection.strip("{}").split(","))
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        used.update((left, right))
    return ports, used


# LEF
def lef_macro(path):
    text = read_text(path)
    macro = re.search(rf"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        raise CannotRun(f"{path}: no MACRO")
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise CannotRun(f"{path}: MACRO {name} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin_body)
        use = re.search(r"USE\s+(\w+)\s*;", pin_body)
        rects = [tuple(float(value) for value in rect)
                 for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", pin_body)]
        if not direction or not rects:
            raise CannotRun(f"{path}: PIN {pin} without DIRECTION or shape")
        pins[pin] = (direction.group(1).lower(), use.group(1) if use else "SIGNAL", rects)
    return name, (float(size.group(1)), float(size.group(2))), pins


def side_of(rects, width, height):
    x0 = min(rect[0] for rect in rects)
    y0 = min(rect[1] for rect in rects)
    x1 = max(rect[2] for rect in rects)
    y1 = max(rect[3] for rect in rects)
    gaps = {"west": x0, "south": y0, "east": width - x1, "north": height - y1}
    return min(gaps, key=gaps.get)


# LIBERTY
LIBERTY_TOKENS = re.compile(r"""
    (?P<space>\s+|\\\n) |
    (?P<comment>/\*.*?\*/) |
    (?P<open>(?P<group>\w+)\s*\((?P<args>[^()]*)\)\s*\{) |
    (?P<close>\}\s*;?) |
    (?P<simple>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;) |
    (?P<complex>(?P<name>\w+)\s*\((?P<list>(?:[^()"]|"[^"]*")*)\)\s*;)
    """, re.S | re.X)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    text = read_text(path)
    root = Group("file", path)
    stack = [root]
    position = 0
    while position < len(text):
        token = LIBERTY_TOKENS.match(text, position)
        if not token:
            line = text.count("\n", 0, position) + 1
            raise CannotRun(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        position = token.end()
        if token.group("open"):
            group = Group(token.group("group"), token.group("args").strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif token.group("close"):
            if len(stack) == 1:
                raise CannotRun(f"{path}: unbalanced braces")
            stack.pop()
        elif token.group("simple"):
            stack[-1].attributes[token.group("key")] = token.group("value").strip('"')
        elif token.group("complex"):
            stack[-1].attributes[token.group("name")] = token.group("list")
    if len(stack) != 1:
        raise CannotRun(f"{path}: unbalanced braces")
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise CannotRun(f"{path}: {len(libraries)} library groups")
    cells = [cell for cell in libraries[0].groups("cell") if cell.name == TOP]
    if len(cells) != 1:
        raise CannotRun(f"{path}: no cell {TOP}")
    pins = {}
    for pin in cells[0].groups("pin"):
        pins[pin.name] = pin
    for bus in cells[0].groups("bus"):
        for pin in bus.groups("pin"):
            pin.attributes.setdefault("direction", bus.attributes.get("direction"))
            pins[pin.name] = pin
    return libraries[0].name, pins


def arcs_of(pin):
    return [(timing.attributes.get("related_pin"), timing.attributes.get("timing_type", "combinational"))
            for timing in pin.groups("timing")]


# SDC
def object_pattern(command):
    return rf"\[{command}\s+(?:\{{([^}}]*)\}}|([^\s\]]+))\]"


def named(match, first):
    return match.group(first) if match.group(first) is not None else match.group(first + 1)


def sdc_constraints(path):
    text = read_text(path).replace("\\\n", " ")
    ports = object_pattern("get_ports")
    clocks = {}
    for line in re.findall(r"^create_clock\s.*$", text, re.M):
        match = re.match(rf"create_clock\s+-name\s+(\S+)\s.*{ports}\s*$", line)
        if not match:
            raise CannotRun(f"{path}: unparsed clock: {line[:80]}")
        clocks[match.group(1)] = named(match, 2)
    port_clock = {}
    for line in re.findall(r"^set_(?:input|output)_delay\s.*$", text, re.M):
        clock = re.search(object_pattern("get_clocks"), line)
        port = re.search(rf"{ports}\s*$", line)
        if not clock or not port:
            raise CannotRun(f"{path}: unparsed port delay: {line[:80]}")
        port_clock.setdefault(named(port, 1), set()).add(named(clock, 1))
    constant = set()
    for line in re.findall(r"^set_case_analysis\s.*$", text, re.M):
        match = re.match(rf"set_case_analysis\s+\S+\s+{ports}\s*$", line)
        if not match:
            raise CannotRun(f"{path}: unparsed case analysis: {line[:80]}")
        constant.add(named(match, 1))
    libraries = re.findall(r"^set_driving_cell\s.*-library\s+(\S+)", text, re.M)
    return clocks, port_clock, constant, libraries


def gds_top(path):
    try:
        import klayout.db as db
    except ImportError:
        raise CannotRun("the klayout module is not installed")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        return [cell.name for cell in tops], None
    box = tops[0].dbbox()
    return [tops[0].name], (box.left, box.bottom, box.right, box.top)


class Report:
    def __init__(self):
        self.misses = 0
        self.passes = 0

    def check(self, name, problems, summary):
        if problems:
            self.misses += 1
            for problem in problems[:20]:
                print(f"MISS {name:<10} {problem}")
            if len(problems) > 20:
                print(f"MISS {name:<10} and {len(problems) - 20} more")
        else:
            self.passes += 1
            print(f"ok   {name:<10} {summary}")


def close(a, b):
    return abs(a - b) < 5e-4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path, help="folder with final.def, final.gds, final.spef and views/")
    args = parser.parse_args()
    build = args.build
    views = build / "views"
    report = Report()

    # SAME FILES AS SIGNED OFF
    for view, final in (("prx.gds", "final.gds"), ("prx.v", "final.v"), ("prx.spef", "final.spef")):
        same = digest(views / view) == digest(build / final)
        report.check(view.split(".")[1], [] if same else [f"{view} differs from {final}"],
                     f"{view} is {final}, sha256 equal")

    # DIE
    die = die_of_def(build / "final.def")
    width, height = die[2] - die[0], die[3] - die[1]
    macro, size, lef_pins = lef_macro(views / "prx.lef")
    problems = []
    if macro != TOP:
        problems.append(f"MACRO {macro}, not {TOP}")
    if not (close(size[0], width) and close(size[1], height)):
        problems.append(f"SIZE {size[0]:g} BY {size[1]:g}, die {width:g} x {height:g}")
    report.check("lef_size", problems, f"MACRO {macro} SIZE {size[0]:g} BY {size[1]:g} equals the die")

    tops, box = gds_top(views / "prx.gds")
    problems = []
    if tops != [TOP]:
        problems.append(f"top cells {tops}, not [{TOP}]")
    elif not all(close(a, b) for a, b in zip(box, die)):
        problems.append(f"GDS extent {box}, die {die}")
    report.check("gds_top", problems, f"one top cell {TOP}, extent equals the die")

    # PORTS AND PINS
    ports, used = netlist_ports(views / "prx.v")
    problems = []
    for port, direction in sorted(ports.items()):
        if port not in lef_pins:
            problems.append(f"{port} is not a LEF PIN")
        elif lef_pins[port][0] != direction:
            problems.append(f"{port} is {lef_pins[port][0]} in the LEF, {direction} in the netlist")
    for pin, (direction, use, _) in sorted(lef_pins.items()):
        if pin not in ports and use not in ("POWER", "GROUND"):
            problems.append(f"LEF PIN {pin} is no port of the netlist")
    supplies = sorted(pin for pin, (_, use, _) in lef_pins.items() if use in ("POWER", "GROUND"))
    report.check("lef_pins", problems, f"{len(ports)} ports, each a LEF PIN of its direction; supplies {' '.join(supplies)}")

    spef_text = read_text(views / "prx.spef")
    spef_design = re.search(r'^\*DESIGN\s+"([^"]+)"', spef_text, re.M)
    spef_ports = re.search(r"^\*PORTS\s*$(.*?)^\s*$", spef_text, re.S | re.M)
    if not spef_design or not spef_ports:
        raise CannotRun("prx.spef: no *DESIGN or *PORTS")
    names = dict(re.findall(r"^\*(\d+)\s+(\S+)", spef_text[:spef_ports.start()], re.M))
    listed = {names.get(name.lstrip("*"), name) if name.startswith("*") else name
              for name in re.findall(r"^(\S+)\s+[IOB]\b", spef_ports.group(1), re.M)}
    problems = [f"{port} not under *PORTS" for port in sorted(set(ports) - listed)]
    if spef_design.group(1) != TOP:
        problems.insert(0, f"*DESIGN {spef_design.group(1)}")
    report.check("spef_ports", problems, f"*DESIGN {TOP}, every port under *PORTS")

    sides = {}
    for pin, (_, use, rects) in lef_pins.items():
        if use not in ("POWER", "GROUND"):
            side = side_of(rects, *size)
            sides[side] = sides.get(side, 0) + 1
    print("     pins by side: " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))

    # CONSTRAINTS
    clocks, port_clock, constant, libraries = sdc_constraints(views / "prx.sdc")
    problems = [f"clock {clock} on {port}, no port" for clock, port in clocks.items() if port not in ports]
    problems += [f"delay on {port}, no port" for port in port_clock if port not in ports]
    problems += [f"delay on {port} from {clock}, no clock" for port, names in sorted(port_clock.items())
                 for clock in sorted(names) if clock not in clocks]
    problems += [f"set_driving_cell names library {library}" for library in sorted(set(libraries))]
    if not clocks:
        problems.append("no create_clock")
    listing = " ".join(f"{clock} ({port})" for clock, port in clocks.items())
    report.check("sdc", problems, f"clocks {listing}, "
                 f"{len(port_clock)} ports with delays, {len(constant)} held by case analysis")

    # A registered port has a delay, is not held constant and reaches a cell
    registered = {port: {clocks[clock] for clock in names if clock in clocks}
                  for port, names in port_clock.items()
                  if port not in constant and port in used and port not in clocks.values()}

    # TIMING MODELS
    latency = {}
    for corner in CORNERS:
        library, lib_pins = parse_liberty(views / f"prx_{corner}.lib")
        problems = []
        if library != f"{TOP}_{corner}":
            problems.append(f"library {library}, not {TOP}_{corner}")
        for port, direction in sorted(ports.items()):
            if port not in lib_pins:
                problems.append(f"{port} is no Liberty pin")
            elif lib_pins[port].attributes.get("direction") != direction:
                problems.append(f"{port} is {lib_pins[port].attributes.get('direction')}, {direction} in the netlist")
        problems += [f"Liberty pin {pin} is no port of the netlist" for pin in sorted(set(lib_pins) - set(ports))]
        for clock, port in clocks.items():
            if port in lib_pins and lib_pins[port].attributes.get("clock") != "true":
                problems.append(f"clock pin {port} lacks clock : true")
        for port, clock_ports in sorted(registered.items()):
            if port not in lib_pins:
                continue
            arcs = arcs_of(lib_pins[port])
            for clock_port in sorted(clock_ports):
                if ports[port] == "input":
                    wanted = [kind for related, kind in arcs if related == clock_port
                              and re.match(r"(setup|hold|recovery|removal)_", kind)]
                else:
                    wanted = [kind for related, kind in arcs if related == clock_port and kind.endswith("_edge")]
                if not wanted:
                    problems.append(f"{port} has no arc from {clock_port}")
        report.check(f"lib_{corner}", problems,
                     f"{library}: {len(ports)} pins, clocks {' '.join(sorted(clocks.values()))}, "
                     f"arcs on {len(registered)} registered ports")

        # Late clock tree delay of the first clock, rising, at the smallest input slew. A model
        # written with another corner's libraries loaded breaks their order.
        first = next(iter(clocks.values()), None)
        for timing in lib_pins[first].groups("timing") if first in lib_pins else []:
            if timing.attributes.get("timing_type") == "max_clock_tree_path":
                for table in timing.groups("cell_rise"):
                    match = re.match(r'\s*"\s*([-\d.eE]+)', table.attributes.get("values", ""))
                    if match:
                        latency[corner] = float(match.group(1))
    problems = []
    if set(latency) != set(CORNERS):
        problems.append(f"clock tree delay of {first} found at {sorted(latency)} only")
    elif not latency["SS"] > latency["TT"] > latency["FF"]:
        problems.append("clock tree delays not ordered SS > TT > FF: "
                        + ", ".join(f"{corner} {latency[corner]:g}" for corner in CORNERS))
    report.check("corners", problems, f"{first} tree delay (late, rise) "
                 + ", ".join(f"{corner} {latency.get(corner, 0):g} ps" for corner in CORNERS))

    print(f"views: {report.passes} passed, {report.misses} missed")
    return 1 if report.misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL views: {error}")
        sys.exit(2)
