#!/usr/bin/env python3
# Run as: python3 scripts/spare_tracks.py GUIDE DEF [--groups spare_groups.txt] [--window UM] [--out FILE]
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import (DefError, centres, default_lefs, group_centres, lef_macros,  # noqa: E402
                          read_def, spare_groups)

LAYERS = ("M2", "M3", "M4", "M5")
WINDOW_UM = 5.0


def tech_lef():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef",
                        "asap7_tech_1x_201209.lef")


def layer_directions(path):
    """Preferred direction of each routing layer of the tech LEF."""
    directions = {}
    layer = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "DIRECTION":
                directions.setdefault(layer, words[1].rstrip(";"))
            elif layer and words == ["END", layer]:
                layer = None
    return directions


def read_guides(path, layers):
    """Guide boxes on the given layers: arrays of net index, layer index, x0, y0, x1, y1 (DEF units)."""
    net_names = []
    rows = []
    wanted = {layer: index for index, layer in enumerate(layers)}
    inside = False
    pending = None
    boxes = 0
    with open(path, encoding="latin-1") as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words == ["("]:
                    if pending is None:
                        raise DefError(f"{path}:{number}: '(' without a net name")
                    net_names.append(pending)
                    pending = None
                    inside = True
                elif len(words) == 1 and pending is None and words[0] != ")":
                    pending = words[0]
                else:
                    raise DefError(f"{path}:{number}: line not understood: {line.strip()[:80]}")
                continue
            if words == [")"]:
                inside = False
                continue
            if len(words) != 5:
                raise DefError(f"{path}:{number}: not 'x0 y0 x1 y1 LAYER': {line.strip()[:80]}")
            boxes += 1
            layer = wanted.get(words[4])
            if layer is not None:
                try:
                    x0, y0, x1, y1 = (int(word) for word in words[:4])
                except ValueError:
                    raise DefError(f"{path}:{number}: not 'x0 y0 x1 y1 LAYER': {line.strip()[:80]}") from None
                rows.append((len(net_names) - 1, layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if inside or pending is not None:
        raise DefError(f"{path}: ends inside a net's guides")
    if not net_names or boxes == 0:
        raise DefError(f"{path}: no guides")
    return net_names, boxes, np.array(rows, dtype=np.int64).reshape(-1, 6)


def track_lines(tracks, layer, axis):
    """Sorted coordinates of a layer's tracks along an axis ('Y': horizontal tracks), duplicates once."""
    coordinates = [start + step * np.arange(count, dtype=np.int64)
                   for name, direction, start, count, step in tracks if name == layer and direction == axis]
    if not coordinates:
        return None
    return np.unique(np.concatenate(coordinates))


def wire_tracks(boxes, axis, window):
    """Guide length along the tracks inside the window, in window lengths: each net's boxes in one band
    across the tracks are merged, so that a via's gcell under a segment is not counted twice."""
    if len(boxes) == 0:
        return 0.0
    x0, y0, x1, y1 = window
    if axis == "Y":            # horizontal tracks: length along x, bands in y
        start, end, band = np.clip(boxes[:, 2], x0, x1), np.clip(boxes[:, 4], x0, x1), boxes[:, [3, 5]]
        span = x1 - x0
    else:
        start, end, band = np.clip(boxes[:, 3], y0, y1), np.clip(boxes[:, 5], y0, y1), boxes[:, [2, 4]]
        span = y1 - y0
    _, key = np.unique(np.column_stack([boxes[:, 0], band]), axis=0, return_inverse=True)
    key = key.reshape(-1)
    order = np.lexsort((start, key))
    offset = key[order] * (4 * span + 1)
    start, end = start[order] + offset, end[order] + offset
    reach = np.maximum.accumulate(end)
    before = np.concatenate(([np.iinfo(np.int64).min], reach[:-1]))
    return float(np.clip(end - np.maximum(start, before), 0, None).sum()) / span


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def read_groups(path):
    """Group number and centre in um from spare_groups.txt or check_spares.py's map (columns by header)."""
    with open(path) as text:
        lines = [line.split() for line in text if line.strip()]
    if not lines or not {"group", "x_um", "y_um"} <= set(lines[0]):
        raise DefError(f"{path}: no header with group, x_um and y_um")
    header = lines[0]
    where = [header.index(name) for name in ("group", "x_um", "y_um")]
    groups = []
    for words in lines[1:]:
        try:
            groups.append((int(words[where[0]]), float(words[where[1]]), float(words[where[2]])))
        except (IndexError, ValueError):
            raise DefError(f"{path}: line not understood: {' '.join(words)[:80]}") from None
    if not groups:
        raise DefError(f"{path}: no groups")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guide")
    parser.add_argument("def_file")
    parser.add_argument("--groups", help="spare_groups.txt (else the centres of the DEF's spare cells)")
    parser.add_argument("--window", type=float, default=WINDOW_UM, help="um either side of a group's centre")
    parser.add_argument("--out", help="per-group table")
    parser.add_argument("--tech-lef", default=tech_lef())
    args = parser.parse_args()

    try:
        directions = layer_directions(args.tech_lef)
        missing = [layer for layer in LAYERS if directions.get(layer) not in ("HORIZONTAL", "VERTICAL")]
        if missing:
            raise DefError(f"{args.tech_lef}: no DIRECTION for {', '.join(missing)}")
        design = read_def(args.def_file, nets=False)
        if args.groups:
            groups = read_groups(args.groups)
            source = args.groups
        else:
            macros = lef_macros(default_lefs())
            found, _ = spare_groups(design["components"], centres(design["components"], macros, design["units"]))
            if not found:
                raise DefError(f"{args.def_file}: no spare cells")
            numbers, points = group_centres(found)
            groups = [(number, x, y) for number, (x, y) in zip(numbers, points)]
            source = f"{args.def_file}'s spare cells"
        net_names, boxes, guides = read_guides(args.guide, LAYERS)
    except (OSError, DefError, ValueError) as error:
        print(f"FAIL spare_tracks: cannot read: {error}")
        return 2
    units = design["units"]
    axes = {layer: "Y" if directions[layer] == "HORIZONTAL" else "X" for layer in LAYERS}
    lines = {}
    for layer in LAYERS:
        lines[layer] = track_lines(design["tracks"], layer, axes[layer])
        if lines[layer] is None:
            print(f"FAIL spare_tracks: cannot read: {args.def_file} has no TRACKS {axes[layer]} for {layer}")
            return 2
    gcell = sorted({step for _, _, _, step in design["gcells"]})
    print(f"read {args.guide}: {len(net_names)} nets, {boxes} guide boxes, {len(guides)} on {LAYERS[0]} to {LAYERS[-1]}; "
          f"{args.def_file}: {len(groups)} groups from {source}")
    print(f"layers: " + ", ".join(f"{layer} {directions[layer].lower()}" for layer in LAYERS) +
          f" (tech LEF); window +/- {args.window:g} um around each group's centre")
    print(f"note: guides cover whole gcells ({'/'.join(f'{step / units:g}' for step in gcell) or 'size not in the DEF'} um), "
          f"so a net whose gcell reaches into the window counts: this overstates use in a "
          f"{2 * args.window:g} um window")

    # USE BY GROUP AND LAYER
    half = int(round(args.window * units))
    by_layer = {layer: guides[guides[:, 1] == index] for index, layer in enumerate(LAYERS)}
    table = []
    for number, x, y in groups:
        cx, cy = int(round(x * units)), int(round(y * units))
        x0, y0, x1, y1 = cx - half, cy - half, cx + half, cy + half
        row = [number, x, y]
        for layer in LAYERS:
            boxes_ = by_layer[layer]
            inside = boxes_[(boxes_[:, 2] < x1) & (boxes_[:, 4] > x0) & (boxes_[:, 3] < y1) & (boxes_[:, 5] > y0)]
            used = np.unique(inside[:, 0]).size
            low, high = (y0, y1) if axes[layer] == "Y" else (x0, x1)
            track = lines[layer]
            available = int(np.searchsorted(track, high, side="right") - np.searchsorted(track, low, side="left"))
            row.append((used, available, wire_tracks(inside, axes[layer], (x0, y0, x1, y1))))
        table.append(row)

    print(f"{'layer':<6}{'tracks':>7}{'nets mean':>11}{'worst':>8}  {'wire mean':>10}{'worst':>8}  worst group by wire")
    for index, layer in enumerate(LAYERS):
        cells = [row[3 + index] for row in table]
        nets = np.array([100.0 * used / available if available else np.nan for used, available, _ in cells])
        wire = np.array([100.0 * length / available if available else np.nan for _, available, length in cells])
        worst = int(np.nanargmax(wire))
        number, x, y = table[worst][:3]
        used, available, _ = cells[worst]
        print(f"{layer:<6}{np.mean([cell[1] for cell in cells]):7.0f}{np.nanmean(nets):10.1f}%{np.nanmax(nets):7.1f}%  "
              f"{np.nanmean(wire):9.1f}%{np.nanmax(wire):7.1f}%  group {number} at ({x:.3f}, {y:.3f}) um: "
              f"{used} nets on {available} tracks")
    print("nets: nets with a guide box on the layer in the window over the tracks crossing it (one track a net); "
          "wire: their guide length along the tracks in the window, in window lengths, over the same tracks")

    if args.out:
        try:
            with open(args.out, "w") as out:
                out.write(f"# tracks used by global routing within +/- {args.window:g} um of each spare group, "
                          f"used/available; guides cover whole gcells, so use is overstated\n")
                out.write(f"{'group':<6} {'x_um':>9} {'y_um':>9}" +
                          "".join(f" {layer + '_nets':>8} {layer + '_tracks':>9} {layer + '_%':>6} {layer + '_wire%':>8}"
                                  for layer in LAYERS) + "\n")
                for row in table:
                    out.write(f"{row[0]:<6d} {row[1]:9.3f} {row[2]:9.3f}" +
                              "".join(f" {used:8d} {available:9d} {percent(used, available):6.1f} "
                                      f"{percent(length, available):8.1f}" for used, available, length in row[3:]) + "\n")
        except OSError as error:
            print(f"FAIL spare_tracks: cannot write {args.out}: {error}")
            return 2
        print(f"wrote {args.out}: {len(table)} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
