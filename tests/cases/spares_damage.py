#!/usr/bin/env python3
# Run as: python3 tests/cases/spares_damage.py KIND IN.def OUT.def [--group G] [--cell KIND_N] [--pin PIN]
import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_spares import (DefError, centres, default_lefs, group_centres, lef_macros, nearest,  # noqa: E402
                          read_def, spare_groups, standard_cells, tile_of)


def in_lane_channel(point, tile, blocks):
    """Between two banks of the same lane tile, at a height that both of them span."""
    x, y = point
    if tile == 0:
        return False
    beside = [box for box in blocks if tile_of((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) == tile
              and box[1] <= y <= box[3]]
    return any(box[2] <= x for box in beside) and any(box[0] >= x for box in beside)


def choose_group(design, macros):
    """The lane-channel group whose removal leaves the largest reach, with that reach and its cell."""
    centre = centres(design["components"], macros, design["units"])
    groups, _ = spare_groups(design["components"], centre)
    numbers, points = group_centres(groups)
    names, cells = standard_cells(design["components"], centre, macros)
    best, _, second = nearest(cells, points)
    units = design["units"]
    blocks = []
    for name, master, x, y, orient in design["components"]:
        width, height, kind = macros[master]
        if kind == "BLOCK":
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocks.append((x / units, y / units, x / units + width, y / units + height))
    choice = None
    for index, number in enumerate(numbers):
        tile = tile_of(*points[index])
        if not in_lane_channel(points[index], tile, blocks):
            continue
        members = np.flatnonzero(best == index)
        if len(members) == 0:
            continue
        worst = members[np.argmax(second[members])]
        if choice is None or second[worst] > choice[1]:
            choice = (number, second[worst], names[worst], tuple(points[index]), tile)
    return choice


def pin_pattern(component, pin):
    return re.compile(r"\(\s+" + re.escape(component) + r"\s+" + re.escape(pin) + r"\s+\)\s?")


def rewrite(source, target, drop_components, drop_nets, net_edits):
    """Copies the DEF, without the components and nets named, with net_edits[name](line, first) on a net's lines."""
    dropped_components = dropped_nets = 0
    section = None
    net = None
    with open(source, encoding="latin-1") as lines, open(target, "w", encoding="latin-1") as out:
        for line in lines:
            stripped = line.strip()
            if section is None:
                match = re.match(r"(COMPONENTS|NETS)\s+(\d+)\s*;", stripped)
                if match:
                    section = match.group(1)
                    drop = drop_components if section == "COMPONENTS" else drop_nets
                    out.write(f"{section} {int(match.group(2)) - len(drop)} ;\n")
                    continue
                out.write(line)
                continue
            if stripped == f"END {section}":
                section = None
                out.write(line)
                continue
            if section == "COMPONENTS":
                # One line a component, as OpenROAD writes them
                words = stripped.split()
                if len(words) >= 2 and words[0] == "-" and words[1] in drop_components:
                    if not stripped.endswith(";"):
                        raise DefError(f"component {words[1]} spans lines")
                    dropped_components += 1
                    continue
                out.write(line)
                continue
            if stripped.startswith("- "):
                net = stripped.split()[1]
                first = True
                if net in drop_nets:
                    dropped_nets += 1
            else:
                first = False
            if net in drop_nets:
                continue
            if net in net_edits:
                line = net_edits[net](line, first)
            out.write(line)
    if dropped_components != len(drop_components) or dropped_nets != len(drop_nets):
        raise DefError(f"removed {dropped_components} of {len(drop_components)} components and "
                       f"{dropped_nets} of {len(drop_nets)} nets")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["input_on_signal", "group_removed"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--group", type=int, help="the group to damage")
    parser.add_argument("--cell", default="NAND2x1_0", help="input_on_signal: the cell, KIND_N")
    parser.add_argument("--pin", default="A", help="input_on_signal: the input pin")
    args = parser.parse_args()

    ordinary = []

    def keep(name, pins):
        if name.startswith("spare_") or any(pin[0].startswith("spare_") for pin in pins):
            return True
        if not ordinary and len(pins) >= 2 and all(pin[0] != "PIN" for pin in pins) and "clk" not in name:
            ordinary.append(name)
        return False

    try:
        macros = lef_macros(default_lefs())
        design = read_def(args.source, keep_net=keep)
    except (OSError, DefError, ValueError) as error:
        print(f"spares_damage: cannot read {args.source}: {error}")
        return 2
    nets = design["nets"]
    spares = {name for name, *_ in design["components"] if name.startswith("spare_")}
    numbers = sorted({int(match.group(1)) for match in (re.match(r"spare_(\d+)_", name) for name in spares) if match})
    if not numbers:
        print(f"spares_damage: no spare groups in {args.source}")
        return 2

    try:
        if args.kind == "input_on_signal":
            group = numbers[0] if args.group is None else args.group
            cell = f"spare_{group}_{args.cell}"
            tie = f"spare_{group}_tie"
            if cell not in spares or tie not in nets or (cell, args.pin) not in nets[tie]:
                print(f"spares_damage: {cell} {args.pin} is not on net {tie}")
                return 2
            if not ordinary:
                print("spares_damage: no ordinary signal net found")
                return 2
            signal = ordinary[0]
            pattern = pin_pattern(cell, args.pin)

            def off_tie(line, first):
                return pattern.sub("", line, count=1)

            def onto_signal(line, first):
                return line.replace(f"- {signal} ", f"- {signal} ( {cell} {args.pin} ) ", 1) if first else line
            rewrite(args.source, args.target, set(), set(), {tie: off_tie, signal: onto_signal})
            print(f"input_on_signal: moved {cell} {args.pin} from net {tie} to net {signal}; wrote {args.target}")
            return 0

        if args.group is None:
            choice = choose_group(design, macros)
            if choice is None:
                print("spares_damage: no group in a lane channel")
                return 2
            group, reach, worst, point, tile = choice
            why = (f"the lane-channel group whose loss leaves the largest reach, {reach:.2f} um "
                   f"from {worst}")
        else:
            group = args.group
            why = "as asked"
        members = {name for name in spares if re.match(rf"spare_{group}_[A-Za-z0-9]+_\d+$", name)}
        if not members:
            print(f"spares_damage: no group {group}")
            return 2
        tie = f"spare_{group}_tie"
        drop_nets = {tie} if tie in nets else set()
        # Any other net's pins on the group's cells go too (open outputs have no net in OpenROAD's DEF)
        edits = {}
        strays = 0
        for net, pins in nets.items():
            if net in drop_nets:
                continue
            gone = [pin for pin in pins if pin[0] in members]
            if gone:
                patterns = [pin_pattern(*pin) for pin in gone]
                strays += len(gone)

                def strip(line, first, patterns=patterns):
                    for pattern in patterns:
                        line = pattern.sub("", line, count=1)
                    return line
                edits[net] = strip
        rewrite(args.source, args.target, members, drop_nets, edits)
        centre = ""
        if args.group is None:
            centre = f" at ({point[0]:.3f}, {point[1]:.3f}) um in tile {tile}"
        print(f"group_removed: removed group {group}{centre}, {why}: {len(members)} components, "
              f"{len(drop_nets)} net ({tie}), {strays} pins on other nets; wrote {args.target}")
        return 0
    except (OSError, DefError) as error:
        print(f"spares_damage: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
