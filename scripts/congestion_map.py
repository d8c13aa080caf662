#!/usr/bin/env python3
"""Routing demand map from global routing guides

Counts, in tiles of the die, the guides that cross each tile on each routing
layer against the tracks that the layer offers there after the router's
adjustments, and prints the busiest layer's share of each tile as a map.
"""

import argparse
import re
import sys

# Pitch in um and direction of each routing layer of sky130hd
LAYERS = {"met1": (0.34, "H"), "met2": (0.46, "V"), "met3": (0.68, "H"), "met4": (0.92, "V"), "met5": (3.4, "H")}
SHADES = [(0.2, " "), (0.4, "."), (0.6, ":"), (0.8, "+"), (0.9, "#"), (10.0, "@")]


def read_die(def_path):
    with open(def_path) as handle:
        text = handle.read(200000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ValueError(f"{def_path}: no UNITS or DIEAREA line")
    scale = float(units.group(1))
    return scale, [int(value) / scale for value in die.groups()]


def read_guides(path, scale):
    """Each guide as (layer, x0, y0, x1, y1) in um."""
    guides = []
    with open(path) as handle:
        inside = False
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                inside = True
            elif words == [")"]:
                inside = False
            elif inside:
                if len(words) != 5 or words[4] not in LAYERS and not words[4].startswith(("li", "via", "mcon")):
                    raise ValueError(f"{path}:{number}: unread guide line '{line.strip()}'")
                if words[4] in LAYERS:
                    x0, y0, x1, y1 = (int(value) / scale for value in words[:4])
                    guides.append((words[4], x0, y0, x1, y1))
    if not guides:
        raise ValueError(f"{path}: no guides")
    return guides


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF, for the die")
    parser.add_argument("--guides", required=True, help="global routing guides")
    parser.add_argument("--tile", type=float, default=100.0, help="tile size in um")
    parser.add_argument("--adjustments", default="", help="LAYER=FRACTION,... as the router reduced each layer")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        scale, (die_x0, die_y0, die_x1, die_y1) = read_die(arguments.def_path)
        guides = read_guides(arguments.guides, scale)
        adjustments = {name: float(value) for name, value in
                       (item.split("=") for item in arguments.adjustments.split(",") if item)}
    except (OSError, ValueError) as error:
        print(f"FAIL congestion_map: {error}")
        return 1

    tile = arguments.tile
    columns = int((die_x1 - die_x0) // tile) + 1
    rows = int((die_y1 - die_y0) // tile) + 1
    demand = {layer: [[0.0] * columns for _ in range(rows)] for layer in LAYERS}

    # Spread each guide's wire over the tiles that it crosses, in its layer's direction
    for layer, x0, y0, x1, y1 in guides:
        pitch, direction = LAYERS[layer]
        length = (x1 - x0) if direction == "H" else (y1 - y0)
        width = (y1 - y0) if direction == "H" else (x1 - x0)
        if length <= width:
            continue
        for row in range(max(0, int((y0 - die_y0) // tile)), min(rows, int((y1 - die_y0) // tile) + 1)):
            for column in range(max(0, int((x0 - die_x0) // tile)), min(columns, int((x1 - die_x0) // tile) + 1)):
                tx0, ty0 = die_x0 + column * tile, die_y0 + row * tile
                overlap_x = max(0.0, min(x1, tx0 + tile) - max(x0, tx0))
                overlap_y = max(0.0, min(y1, ty0 + tile) - max(y0, ty0))
                along = overlap_x if direction == "H" else overlap_y
                demand[layer][row][column] += along

    # Share of each tile's tracks in use: wire length over track length
    shares = [[0.0] * columns for _ in range(rows)]
    busiest = [[""] * columns for _ in range(rows)]
    for layer, (pitch, _) in LAYERS.items():
        capacity = tile * tile / pitch * (1.0 - adjustments.get(layer, 0.0))
        for row in range(rows):
            for column in range(columns):
                share = demand[layer][row][column] / capacity
                if share > shares[row][column]:
                    shares[row][column] = share
                    busiest[row][column] = layer

    lines = [f"Routing demand of the global routes in {tile:.0f} um tiles, busiest layer's share of its tracks",
             "(blank under 20%, . under 40%, : under 60%, + under 80%, # under 90%, @ 90% and over),",
             "north at the top"]
    for row in reversed(range(rows)):
        lines.append("|" + "".join(next(mark for limit, mark in SHADES if shares[row][column] < limit)
                                   for column in range(columns)) + "|")
    ranked = sorted(((shares[row][column], row, column) for row in range(rows) for column in range(columns)),
                    reverse=True)[:5]
    lines.append("busiest tiles:")
    for share, row, column in ranked:
        lines.append(f"  x {die_x0 + column * tile:.0f}-{die_x0 + (column + 1) * tile:.0f} "
                     f"y {die_y0 + row * tile:.0f}-{die_y0 + (row + 1) * tile:.0f} um: "
                     f"{100 * share:.0f}% of {busiest[row][column]}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"congestion_map: {len(guides)} guides, busiest tile {100 * ranked[0][0]:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
