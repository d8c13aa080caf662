#!/usr/bin/env python3
# Held wiring as the router read it

import argparse
import collections
import pathlib
import sys

import klayout.db as kdb

from def_wiring import Geometry, ParseError, Section, Technology, read_nets
from eco_hold_nets import read_net_list


def special_shapes(entry, technology, vias):
    """Rectangles and vias of a special net as the router writes it: flush paths, RECTs and point vias."""
    tokens = entry["tokens"]
    rects = []
    placed = []
    index = tokens.index("+")
    while index < len(tokens) - 1:
        token = tokens[index]
        if token in ("+", "NEW") and tokens[index + 1] in ("USE", "SOURCE", "WEIGHT"):
            index += 3
            continue
        if token == "+" and tokens[index + 1] == "ROUTED":
            index += 2
            continue
        if token == "+" and tokens[index + 1] == "RECT":
            layer = tokens[index + 2]
            x0, y0, x1, y1 = (int(tokens[i]) for i in (index + 4, index + 5, index + 8, index + 9))
            rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index += 11
            continue
        if token == "NEW":
            index += 1
            continue
        if token not in technology.routing_layers:
            raise ParseError(f"special net {entry['name']}: '{token}' not understood")
        layer, width = token, int(tokens[index + 1])
        index += 2
        if tokens[index] == "+" and tokens[index + 1] == "SHAPE":
            index += 3
        points = []
        while index < len(tokens) and tokens[index] == "(":
            points.append((int(tokens[index + 1]), int(tokens[index + 2])))
            index += 4
        if len(points) == 1 and tokens[index] in vias:
            placed.append((tokens[index], points[0][0], points[0][1]))
            index += 1
        elif len(points) == 2 and width % 2 == 0:
            (x0, y0), (x1, y1) = sorted(points)
            half = width // 2
            if y0 == y1:
                rects.append((layer, x0, y0 - half, x1, y0 + half))
            elif x0 == x1:
                rects.append((layer, x0 - half, y0, x0 + half, y1))
            else:
                raise ParseError(f"special net {entry['name']}: diagonal path")
        else:
            raise ParseError(f"special net {entry['name']}: path on {layer} not understood")
    return rects, placed


def regions(rects):
    by_layer = collections.defaultdict(kdb.Region)
    for layer, x0, y0, x1, y1 in rects:
        by_layer[layer].insert(kdb.Box(x0, y0, x1, y1))
    return by_layer


def main():
    parser = argparse.ArgumentParser(description="Compare the held nets' shapes in the routed scratch DEF with the patched DEF")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    print(f"eco_held_check: reading {args.patched} and {args.routed}", flush=True)
    patched_text = pathlib.Path(args.patched).read_text()
    routed_text = pathlib.Path(args.routed).read_text()
    changed = set(read_net_list(args.nets))
    technology = Technology(args.tech_lef)
    geometry = Geometry(technology, patched_text)
    special = Section(routed_text, "SPECIALNETS").by_name()

    # Gather both sides' shapes
    _, nets = read_nets(patched_text)
    before_rects, after_rects = [], []
    before_vias, after_vias = collections.Counter(), collections.Counter()
    held = 0
    for net in nets:
        if net.name in changed or not net.wiring:
            continue
        if net.name not in special:
            raise ParseError(f"held net {net.name} is not special in {args.routed}")
        held += 1
        rects, vias = geometry.shapes(net)
        before_rects += rects
        before_vias.update((net.name, name, x, y) for _, name, x, y in vias)
        rects, vias = special_shapes(special[net.name], technology, geometry.vias)
        after_rects += rects
        after_vias.update((net.name,) + via for via in vias)

    # Compare areas layer by layer, and the vias one by one
    failures = 0
    before_regions, after_regions = regions(before_rects), regions(after_rects)
    for layer in sorted(set(before_regions) | set(after_regions)):
        difference = before_regions[layer] ^ after_regions[layer]
        area = difference.area() / 1e6
        print(f"eco_held_check: {layer}: {len(before_regions[layer])} shapes before, "
              f"{len(after_regions[layer])} read, XOR area {area:.6f} um2")
        failures += not difference.is_empty()
    if before_vias != after_vias:
        print(f"FAIL vias: {sum((before_vias - after_vias).values())} missing, "
              f"{sum((after_vias - before_vias).values())} new")
        failures += 1
    else:
        print(f"eco_held_check: {sum(before_vias.values())} vias of {held} held nets at the same places")
    print(f"eco_held_check: {'FAIL' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ParseError, ValueError, IndexError, OSError) as error:
        print(f"FAIL eco_held_check: {error}")
        sys.exit(1)
