#!/usr/bin/env python3
# Run as: python3 scripts/check_spares.py PLACED_OR_FINAL.def [--reach UM] [--map OUT] [--lef FILE ...]
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_gating import default_lefs, pin_directions  # noqa: E402

REACH_UM = 15.0
# A group's make-up: flow/prx_b/settings.tcl's spare_kinds and spare_tie, all RVT
GROUP_KINDS = {"INVx2": 2, "NAND2x1": 2, "NOR2x1": 2, "AOI22x1": 1, "OAI22x1": 1,
               "XOR2x1": 1, "BUFx4": 1, "SDFHx1": 2, "TIELOx1": 1}
TIE_KIND = "TIELOx1"
TIE_PIN = "L"
SPARE_VT = "_ASAP7_75t_R"
SPARE_NAME = re.compile(r"^spare_(\d+)_([A-Za-z0-9]+)_(\d+)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
# The tile grid of build/*/tiles.tcl: 3 x 3 tiles from the core's lower left corner
CORE_X0, CORE_Y0 = 2.16, 2.16
TILE_WIDTH, TILE_HEIGHT = 66.528, 99.360
TILE_COLUMNS, TILE_ROWS = 3, 3
SHOWN = 10                     # misses listed a check


class DefError(Exception):
    pass


# LEF
def lef_macros(paths):
    """Size in um and class of each macro."""
    macros = {}
    for path in paths:
        macro = None
        size = kind = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, size, kind = words[1], None, None
                elif macro and words[:1] == ["CLASS"] and kind is None:
                    kind = words[1].rstrip(";")
                elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                elif macro and words == ["END", macro]:
                    if size is None:
                        raise DefError(f"{path}: macro {macro} has no SIZE")
                    macros[macro] = (size[0], size[1], kind or "CORE")
                    macro = None
    return macros


# DEF
def _statements(lines, end):
    """Yields the statements ('- ...;') of a section up to its END line, joined across lines."""
    parts = []
    for line in lines:
        stripped = line.strip()
        if not parts:
            if not stripped:
                continue
            if stripped.startswith("END "):
                if stripped.split()[1] != end:
                    raise DefError(f"'{stripped}' inside {end}")
                return
            if not stripped.startswith("- "):
                raise DefError(f"{end}: line not understood: {stripped[:80]}")
        parts.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(parts)
            parts = []
    raise DefError(f"no END {end}")


def _connections(words, start, net, pins):
    """Appends the (component, pin) pairs from words[start:] to pins; True while the list goes on."""
    index = start
    count = len(words)
    while index < count:
        word = words[index]
        if word == "(":
            if index + 2 >= count:
                raise DefError(f"net {net}: a connection broken across lines")
            pins.append((words[index + 1], words[index + 2]))
            index += 3
            while index < count and words[index] != ")":
                index += 1
            if index == count:
                raise DefError(f"net {net}: a connection without ')'")
            index += 1
        elif word in ("+", ";"):
            return False
        else:
            raise DefError(f"net {net}: '{word}' among its connections")
    return True


def read_def(path, nets=True, keep_net=None):
    """Units, die, tracks, components and, with nets, the connections of the nets keep_net(name, pins) keeps.

    components: list of (name, master, x, y, orient) in DEF units, x None when unplaced.
    nets: {name: [(component, pin), ...]} of the kept nets; net_count: statements read.
    """
    design = {"units": None, "die": None, "tracks": [], "gcells": [], "components": [], "nets": {},
              "net_count": None, "component_count": None}
    with open(path, encoding="latin-1") as lines:
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", stripped)]
                if len(numbers) < 4:
                    raise DefError(f"DIEAREA not understood: {stripped}")
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif stripped.startswith("GCELLGRID"):
                words = stripped.split()
                if len(words) >= 7 and words[1] in ("X", "Y"):
                    design["gcells"].append((words[1], int(words[2]), int(words[4]), int(words[6])))
            elif stripped.startswith("TRACKS"):
                words = stripped.split()
                # TRACKS X|Y start DO count STEP step LAYER name ... ;
                if len(words) < 9 or words[3] != "DO" or words[5] != "STEP" or words[7] != "LAYER":
                    raise DefError(f"TRACKS not understood: {stripped}")
                for layer in words[8:]:
                    if layer != ";":
                        design["tracks"].append((layer, words[1], int(words[2]), int(words[4]), int(words[6])))
            elif re.match(r"COMPONENTS\s+\d+\s*;", stripped):
                design["component_count"] = int(stripped.split()[1])
                _read_components(lines, design)
                if not nets:
                    break
            elif re.match(r"NETS\s+\d+\s*;", stripped):
                if design["component_count"] is None:
                    raise DefError("NETS before COMPONENTS")
                design["net_count"] = int(stripped.split()[1])
                _read_nets(lines, design, keep_net)
                break
    if design["units"] is None:
        raise DefError("no UNITS DISTANCE MICRONS")
    if design["component_count"] is None:
        raise DefError("no COMPONENTS section")
    if len(design["components"]) != design["component_count"]:
        raise DefError(f"{len(design['components'])} components read, {design['component_count']} declared")
    if nets and design["net_count"] is None:
        raise DefError("no NETS section")
    return design


def _read_components(lines, design):
    components = design["components"]
    for statement in _statements(lines, "COMPONENTS"):
        words = statement.split()
        if len(words) < 4:
            raise DefError(f"component not understood: {statement[:80]}")
        name, master = words[1], words[2]
        x = y = orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                try:
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise ValueError
                    x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                except (IndexError, ValueError):
                    raise DefError(f"component {name}: placement not understood") from None
                break
        components.append((name, master, x, y, orient))


def _read_nets(lines, design, keep_net):
    declared = design["net_count"]
    kept = design["nets"]
    count = 0
    name = None
    pins = []
    listing = False            # in the connection list
    ended = True               # the last statement ended with ';'
    for line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("- "):
            if not ended:
                raise DefError(f"net {name} has no ';' before the next net")
            if name is not None and (keep_net is None or keep_net(name, pins)):
                kept[name] = pins
            words = stripped.split()
            name = words[1]
            pins = []
            count += 1
            listing = _connections(words, 2, name, pins)
        elif stripped.startswith("END "):
            if stripped != "END NETS":
                raise DefError(f"'{stripped}' inside NETS")
            if not ended:
                raise DefError(f"net {name} has no ';'")
            break
        elif listing:
            listing = _connections(stripped.split(), 0, name, pins)
        elif name is None:
            raise DefError(f"NETS: line not understood: {stripped[:80]}")
        ended = stripped.endswith(";")
        if ended:
            listing = False
    else:
        raise DefError("no END NETS")
    if name is not None and (keep_net is None or keep_net(name, pins)):
        kept[name] = pins
    if count != declared:
        raise DefError(f"{count} nets read, {declared} declared")
    design["net_count"] = count


def centres(components, macros, units):
    """Centre in um of each placed component; orientations E, W, FE and FW turn the cell."""
    result = []
    for name, master, x, y, orient in components:
        if master not in macros:
            raise DefError(f"no LEF macro {master} (component {name})")
        if x is None:
            raise DefError(f"component {name} is not placed")
        width, height, _ = macros[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        result.append((x / units + width / 2, y / units + height / 2))
    return result


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def tile_of(x, y):
    column = min(max(int((x - CORE_X0) // TILE_WIDTH), 0), TILE_COLUMNS - 1)
    row = min(max(int((y - CORE_Y0) // TILE_HEIGHT), 0), TILE_ROWS - 1)
    return row * TILE_COLUMNS + column


def spare_groups(components, centre):
    """Groups from the spare components' names: {group: [(name, kind, master, (x, y)), ...]}; odd names apart."""
    groups = defaultdict(list)
    odd = []
    for (name, master, *_), point in zip(components, centre):
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match is None:
            odd.append(name)
            continue
        groups[int(match.group(1))].append((name, match.group(2), master, point))
    return groups, odd


def group_centres(groups):
    numbers = sorted(groups)
    points = np.array([np.mean([cell[3] for cell in groups[number]], axis=0) for number in numbers])
    return numbers, points


def nearest(cells, points, chunk=8192):
    """Index of the nearest point (Manhattan) of each cell and its distance, and the second distance."""
    best = np.empty(len(cells), dtype=np.int64)
    first = np.empty(len(cells))
    second = np.full(len(cells), np.inf)
    for start in range(0, len(cells), chunk):
        block = cells[start:start + chunk]
        distance = (np.abs(block[:, None, 0] - points[None, :, 0]) +
                    np.abs(block[:, None, 1] - points[None, :, 1]))
        order = np.argsort(distance, axis=1)[:, :2]
        rows = np.arange(len(block))
        best[start:start + chunk] = order[:, 0]
        first[start:start + chunk] = distance[rows, order[:, 0]]
        if points.shape[0] > 1:
            second[start:start + chunk] = distance[rows, order[:, 1]]
    return best, first, second


def standard_cells(components, centre, macros):
    """Names and centres of the cells that need a spare group near: no macro, spare, filler or decap."""
    names = []
    points = []
    for (name, master, *_), point in zip(components, centre):
        if macros[master][2] in ("BLOCK", "PAD", "RING", "COVER") or name.startswith("spare_") \
                or PHYSICAL_ONLY.match(master):
            continue
        names.append(name)
        points.append(point)
    return names, np.array(points, dtype=float).reshape(-1, 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--reach", type=float, default=REACH_UM, help="um, Manhattan, cell centre to group centre")
    parser.add_argument("--map", help="write the spare map here")
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()

    lefs = args.lef or default_lefs()
    try:
        macros = lef_macros(lefs)
        directions = pin_directions(lefs)
        design = read_def(args.def_file, keep_net=lambda name, pins: name.startswith("spare_") or
                          any(pin[0].startswith("spare_") for pin in pins))
        centre = centres(design["components"], macros, design["units"])
    except (OSError, DefError, ValueError) as error:
        print(f"FAIL spares: cannot read: {error}")
        return 2
    components = design["components"]
    print(f"read {args.def_file}: {len(components)} components, {design['net_count']} nets; "
          f"{len(macros)} macros from {len(lefs)} LEF files")

    groups, odd = spare_groups(components, centre)
    names, cells = standard_cells(components, centre, macros)
    if len(cells) == 0:
        print("FAIL spares: cannot read: no standard cells placed")
        return 2
    misses = []

    def report(check, passed, text, details=()):
        print(f"{'pass' if passed else 'FAIL'} {check}: {text}")
        for detail in list(details)[:SHOWN]:
            print(f"  {detail}")
        if len(details) > SHOWN:
            print(f"  ... and {len(details) - SHOWN} more")
        if not passed:
            misses.append(check)

    if not groups:
        report("spare_groups", False, f"no spare groups (no component spare_G_KIND_N) among "
               f"{len(components)} components", odd)
        return 1

    numbers, points = group_centres(groups)
    group_tile = {number: tile_of(*point) for number, point in zip(numbers, points)}

    # REACH
    best, first, _ = nearest(cells, points)
    cell_tiles = np.array([tile_of(x, y) for x, y in cells], dtype=np.int64)

    # TABLE BY TILE
    kinds = list(GROUP_KINDS)
    others = sorted({cell[1] for cells_ in groups.values() for cell in cells_} - set(kinds))
    print(f"{'tile':<6}{'groups':>7}" + "".join(f"{kind:>9}" for kind in kinds + others) +
          f"{'cells':>8}{'reach_um':>10}")
    totals = Counter()
    for tile in range(TILE_COLUMNS * TILE_ROWS):
        by_kind = Counter()
        members = [number for number in numbers if group_tile[number] == tile]
        for number in members:
            by_kind.update(cell[1] for cell in groups[number])
        inside = cell_tiles == tile
        worst = f"{first[inside].max():10.2f}" if inside.any() else f"{'-':>10}"
        print(f"{tile:<6}{len(members):7d}" + "".join(f"{by_kind[kind]:9d}" for kind in kinds + others) +
              f"{int(inside.sum()):8d}{worst}")
        totals.update(by_kind)
    print(f"{'all':<6}{len(numbers):7d}" + "".join(f"{totals[kind]:9d}" for kind in kinds + others) +
          f"{len(cells):8d}{first.max():10.2f}")

    # MAKE-UP
    wrong = []
    for number in numbers:
        count = Counter(cell[1] for cell in groups[number])
        faults = [f"{count[kind]} {kind} ({want} expected)" for kind, want in GROUP_KINDS.items()
                  if count[kind] != want]
        faults += [f"{count[kind]} {kind} (none expected)" for kind in sorted(set(count) - set(GROUP_KINDS))]
        faults += [f"{name} is {master}, not {kind}{SPARE_VT}" for name, kind, master, _ in groups[number]
                   if master != kind + SPARE_VT]
        if faults:
            wrong.append(f"group {number}: " + ", ".join(faults))
    wrong += [f"{name}: a spare's name that is not spare_G_KIND_N" for name in odd]
    make_up = ", ".join(f"{want} {kind}" for kind, want in GROUP_KINDS.items())
    report("spare_makeup", not wrong,
           f"{len(numbers) - len([w for w in wrong if w.startswith('group')])} of {len(numbers)} groups "
           f"are {make_up}", wrong)

    # REACH
    worst = int(np.argmax(first))
    group = numbers[best[worst]]
    gx, gy = points[best[worst]]
    cx, cy = cells[worst]
    over = int((first > args.reach + 1e-9).sum())
    report("spare_reach", over == 0,
           f"worst {first[worst]:.2f} um (limit {args.reach:g}) from {names[worst]} at "
           f"({cx:.3f}, {cy:.3f}) to group {group} at ({gx:.3f}, {gy:.3f}); "
           f"{over} of {len(cells)} cells over")

    # CONNECTIONS
    pins_of = defaultdict(list)
    for (macro, pin), direction in directions.items():
        pins_of[macro].append((pin, direction))
    nets = design["nets"]
    net_of = {}
    twice = []
    for net, pins in nets.items():
        for component, pin in pins:
            if component.startswith("spare_"):
                if (component, pin) in net_of:
                    twice.append(f"{component} {pin} is on nets {net_of[(component, pin)]} and {net}")
                net_of[(component, pin)] = net
    off_tie = list(twice)
    connected = []
    inputs = 0
    for number in numbers:
        tie = f"spare_{number}_tie"
        for name, kind, master, _ in groups[number]:
            pins = pins_of.get(master, [])
            if not pins:
                off_tie.append(f"{name}: no LEF pins for {master}")
            for pin, direction in sorted(pins):
                net = net_of.get((name, pin))
                if direction == "INPUT" or (kind == TIE_KIND and pin == TIE_PIN):
                    inputs += direction == "INPUT"
                    if net != tie:
                        off_tie.append(f"{name} {pin} is on {f'net {net}' if net else 'no net'}, not {tie}")
                elif direction == "OUTPUT" and net is not None:
                    others_ = [f"{c} {p}" for c, p in nets[net] if (c, p) != (name, pin)]
                    if others_:
                        connected.append(f"{name} {pin} is on net {net} with {', '.join(others_[:3])}"
                                         f"{' ...' if len(others_) > 3 else ''}")
    # Each tie net holds its own tie's L and its own group's inputs, nothing else
    foreign = []
    placed = {component[0] for component in components}
    for net, pins in sorted(nets.items()):
        match = re.match(r"^spare_(\d+)_tie$", net)
        if not match:
            continue
        number = int(match.group(1))
        own = {(name, pin) for name, kind, master, _ in groups.get(number, [])
               for pin, direction in pins_of.get(master, [])
               if direction == "INPUT" or (kind == TIE_KIND and pin == TIE_PIN)}
        strangers = [f"{c} {p}" + ("" if c in placed or c == "PIN" else " (no such component)")
                     for c, p in pins if (c, p) not in own]
        if strangers:
            foreign.append(f"net {net} holds {', '.join(strangers[:3])}{' ...' if len(strangers) > 3 else ''}")
    report("spare_inputs", not off_tie,
           f"{inputs} spare inputs and {len(numbers)} tie outputs {TIE_PIN} on their group's tie net"
           if not off_tie else f"{plural(len(off_tie), 'spare pin')} off their group's tie net", off_tie)
    report("spare_tie_nets", not foreign,
           f"{len(numbers)} tie nets hold only their tie's {TIE_PIN} and their group's inputs" if not foreign
           else f"{plural(len(foreign), 'tie net')} with other pins", foreign)
    report("spare_outputs", not connected,
           "every spare output is open" if not connected else f"{plural(len(connected), 'spare output')} connected",
           connected)

    # MAP
    if args.map:
        try:
            with open(args.map, "w") as out:
                out.write(f"{'group':<6} {'x_um':>9} {'y_um':>9} {'tile':>4}  cells\n")
                for number, (x, y) in zip(numbers, points):
                    out.write(f"{number:<6d} {x:9.3f} {y:9.3f} {group_tile[number]:4d}  "
                              f"{' '.join(cell[0] for cell in groups[number])}\n")
        except OSError as error:
            print(f"FAIL spares: cannot write the map: {error}")
            return 2
        print(f"wrote {args.map}: {len(numbers)} groups")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
