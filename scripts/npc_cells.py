#!/usr/bin/env python3
"""NPC edge cells"""

import argparse
import fnmatch
import itertools
import re
import sys
import time

import klayout.db as kdb

PR_BOUNDARY = (236, 0)
FLIPPED = {"FN", "S"}
MIRROR_Y = kdb.Trans(kdb.Trans.M90, 0, 0)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_rule(deck):
    """Layer and spacing of npc.2 as the DRC deck writes them."""
    text = open(deck).read()
    layer = re.search(r"^\s*npc\s*=\s*(?:polygons|input)\(\s*(\d+)\s*,\s*(\d+)\s*\)", text, re.M)
    rule = re.search(r"^\s*npc\.(space|isolated)\(\s*([0-9.]+)[^)]*\)\.output\(\s*\"npc\.2\"", text, re.M)
    if not layer or not rule:
        fail(f"{deck}: no npc layer or npc.2 spacing found")
    return (int(layer.group(1)), int(layer.group(2))), float(rule.group(2))


def read_site(tech_lef, name):
    text = open(tech_lef).read()
    match = re.search(rf"^SITE {name}\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.M | re.S)
    if not match:
        fail(f"{tech_lef}: no site {name}")
    return float(match.group(1))


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                cells[name] = {"class": "", "width": None, "height": None, "site": None}
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
            elif name and words[:1] == ["CLASS"]:
                cells[name]["class"] = " ".join(words[1:])
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                cells[name]["width"], cells[name]["height"] = float(words[1]), float(words[3])
            elif name and words[:1] == ["SITE"]:
                cells[name]["site"] = words[1]
    return cells


def read_padding_tcl(path):
    match = re.search(r"set\s+::npc_edge_cells\s+\{([^}]*)\}", open(path).read())
    if not match:
        fail(f"{path}: no npc_edge_cells list")
    return match.group(1).split()


class Side:
    """NPC near one side of a cell, turned so that the side lies on x = 0 and faces +x."""

    def __init__(self, cell, name, region):
        self.cell = cell
        self.name = name
        self.region = region
        self.distance = -region.bbox().right if not region.is_empty() else None
        self.key = tuple(sorted(str(polygon) for polygon in region.each()))


def cell_sides(cell, layer, width, window):
    npc = kdb.Region(cell.begin_shapes_rec(layer))
    npc.merge()
    sides = []
    for name, x, turn in (("right", width, kdb.Trans(-width, 0)), ("left", 0, MIRROR_Y)):
        band = kdb.Region(kdb.Box(x - window, npc.bbox().bottom, x + window, npc.bbox().top))
        near = (npc & band).transformed(turn) if not npc.is_empty() else kdb.Region()
        sides.append(Side(cell.name, name, near))
    return sides, npc


def new_markers(left, right, spacing):
    """Spacing markers that only the abutment makes: (count, smallest distance)."""
    facing = right.transformed(MIRROR_Y)
    pair = left + facing
    pair.merge()
    own = left.space_check(spacing).polygons(1) + facing.space_check(spacing).polygons(1)
    count, closest = 0, None
    for marker in pair.space_check(spacing).each():
        if (kdb.Region(marker.polygon(1)) - own).is_empty():
            continue
        count += 1
        closest = marker.distance() if closest is None else min(closest, marker.distance())
    return count, closest


def minimum_cover(pairs, weight):
    """Fewest masters that touch every pair, ties broken by the smaller weight."""
    forced = {a for a, b in pairs if a == b}
    open_pairs = [(a, b) for a, b in pairs if a not in forced and b not in forced]
    if len({name for pair in open_pairs for name in pair}) > 60:
        fail("too many masters in breaking pairs for an exact cover")
    best = None

    def search(chosen, remaining):
        nonlocal best
        if best is not None and len(chosen) > best[0]:
            return
        if not remaining:
            score = (len(chosen), sum(weight(name) for name in chosen), sorted(chosen))
            best = min(best, score) if best else score
            return
        degree = {}
        for a, b in remaining:
            degree[a] = degree.get(a, 0) + 1
            degree[b] = degree.get(b, 0) + 1
        a, b = remaining[0]
        if degree[a] < degree[b]:
            a, b = b, a
        # Either a is padded, or every partner of a is
        search(chosen | {a}, [pair for pair in remaining if a not in pair])
        partners = {x if y == a else y for x, y in remaining if a in (x, y)}
        search(chosen | partners, [pair for pair in remaining if not partners & set(pair)])

    search(set(), open_pairs)
    return sorted(forced | set(best[2] if best else []))


def read_def(path):
    units = 1000
    components = []
    inside = False
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = placed.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name, master, int(x), int(y), orient))
    if not inside:
        fail(f"{path}: no COMPONENTS section")
    return units, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--deck", required=True, help="DRC deck that holds npc.2")
    parser.add_argument("--site", default="unithd")
    parser.add_argument("--exclude", nargs="*", default=[], help="master patterns that are never placed")
    parser.add_argument("--known", action="append", default=[], metavar="LEFT,RIGHT",
                        help="masters seen to break npc.2 side by side")
    parser.add_argument("--tcl", help="padding list to write")
    parser.add_argument("--report")
    parser.add_argument("--padded", nargs="*", help="masters the flow pads")
    parser.add_argument("--padded-tcl", help="padding list that the flow reads")
    parser.add_argument("--def", dest="def_path", help="placed design whose abutments are checked")
    args = parser.parse_args()
    started = time.time()
    lines = []
    status = 0

    def note(text):
        print(text)
        lines.append(text)

    # Read the rule and the site
    layer, spacing_um = read_rule(args.deck)
    site_width = read_site(args.tech_lef, args.site)
    note(f"npc.2: spacing {spacing_um} um on {layer[0]}/{layer[1]}, site {args.site} {site_width} um")

    # Read the cells
    lef = read_lef_cells(args.lef)
    layout = kdb.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    spacing = round(spacing_um / dbu)
    npc_layer = layout.find_layer(*layer)
    boundary_layer = layout.find_layer(*PR_BOUNDARY)
    if npc_layer is None:
        fail(f"{args.gds}: no shapes on {layer[0]}/{layer[1]}")
    never = {name for name in lef if any(fnmatch.fnmatch(name, pattern) for pattern in args.exclude)}
    names = sorted(name for name, cell in lef.items()
                   if cell["site"] == args.site and cell["class"].startswith("CORE") and name not in never)
    note(f"{len(names)} one-row masters in the LEFs, {len(never)} left out as never placed")

    # Cut the NPC near each side out of every cell
    # The window is twice the rule, so that a shape within the rule of the
    # common edge is seen whole enough for its notches.
    window = 2 * spacing
    sides = {}
    bottom_gap, top_gap = {}, {}
    for name in names:
        cell = layout.cell(name)
        if cell is None:
            fail(f"{name}: not in {args.gds}")
        width = round(lef[name]["width"] / dbu)
        height = round(lef[name]["height"] / dbu)
        if width % round(site_width / dbu):
            fail(f"{name}: width {lef[name]['width']} is not a multiple of the site")
        if boundary_layer is not None:
            outline = kdb.Region(cell.begin_shapes_rec(boundary_layer)).bbox()
            if not outline.empty() and outline != kdb.Box(0, 0, width, height):
                fail(f"{name}: boundary {outline} in the GDS, {width} x {height} in the LEF")
        sides[name], npc = cell_sides(cell, npc_layer, width, window)
        if not npc.is_empty():
            bottom_gap[name] = npc.bbox().bottom
            top_gap[name] = height - npc.bbox().top

    # Check the cells that face each other across a rail
    for rail, gaps in (("VGND", bottom_gap), ("VPWR", top_gap)):
        closest = sorted(gaps.items(), key=lambda item: item[1])[:2]
        total = (closest[0][1] + closest[-1][1]) * dbu
        note(f"across {rail}: npc of {closest[0][0]} {closest[0][1] * dbu:.3f} um from the edge, "
             f"{total:.3f} um between two such cells")
        if total < spacing_um - dbu / 2:
            fail(f"npc of cells in neighbouring rows can come {total:.3f} um apart across {rail}")

    # Check every pair of distinct sides
    profiles = {}
    for name in names:
        for side in sides[name]:
            if not side.region.is_empty():
                profiles.setdefault(side.key, []).append(side)
    keys = sorted(profiles)
    note(f"{sum(len(group) for group in profiles.values())} sides with npc within {window * dbu:.2f} um "
         f"of the edge, {len(keys)} distinct")
    risky = {}
    for first, second in itertools.combinations_with_replacement(keys, 2):
        count, closest = new_markers(profiles[first][0].region, profiles[second][0].region, spacing)
        if count:
            risky[(first, second)] = risky[(second, first)] = closest * dbu
    breaking = {tuple(sorted(pair)) for pair in risky}
    note(f"{len(keys) * (len(keys) + 1) // 2} side pairs checked, {len(breaking)} break npc.2")

    # Turn side pairs into master pairs, with the orientations that make them
    # A cell placed N or FS shows its right side to its right neighbour, and a
    # flipped one (FN or S) its left side. Rows of either orientation give the
    # same pairs, because a row mirrors both cells alike.
    master_pairs = {}
    for (left_key, right_key), closest in risky.items():
        for left in profiles[left_key]:
            for right in profiles[right_key]:
                orients = ("N" if left.name == "right" else "FN", "N" if right.name == "left" else "FN")
                master_pairs.setdefault((left.cell, right.cell), {})[orients] = closest
    unflipped = {pair for pair, ways in master_pairs.items() if ("N", "N") in ways}
    note(f"{len(master_pairs)} ordered master pairs break npc.2 when they abut, "
         f"{len(unflipped)} of them with neither cell flipped")

    # Pad the fewest masters
    # Among equal sets the wider masters are taken, because a site of padding
    # costs them less in proportion.
    undirected = sorted({tuple(sorted(pair)) for pair in master_pairs})
    wider = lambda name: -lef[name]["width"]
    padded = minimum_cover(undirected, wider)
    unflipped_padded = minimum_cover(sorted({tuple(sorted(pair)) for pair in unflipped}), wider)
    note(f"pad {len(padded)} masters ({len(unflipped_padded)} if no cell were flipped): {' '.join(padded)}")
    for name in padded:
        distances = ", ".join(f"{side.name} {side.distance * dbu:.3f}" for side in sides[name]
                              if side.distance is not None)
        partners = sorted({b if a == name else a for a, b in undirected if name in (a, b)})
        note(f"  {name}: npc from the edge ({distances} um), breaks npc.2 beside {len(partners)} masters")
    for (left, right), ways in sorted(master_pairs.items()):
        orients = " ".join(f"{a}|{b}" for a, b in sorted(ways))
        lines.append(f"pair {left} {right} {orients} {min(ways.values()):.3f}")

    # Check the pairs seen in a layout
    for known in args.known:
        left, right = known.split(",")
        if (left, right) not in master_pairs and (right, left) not in master_pairs:
            fail(f"{left} beside {right} broke npc.2 in a layout, but no side pair of them breaks it here")
        if not {left, right} & set(padded):
            fail(f"{left} beside {right} broke npc.2 in a layout, and neither is in the list")
        note(f"{left} beside {right}: breaks npc.2, padded by the list")

    # Check the list that the flow pads
    given = None
    if args.padded is not None or args.padded_tcl:
        given = set(args.padded or []) | set(read_padding_tcl(args.padded_tcl) if args.padded_tcl else [])
        uncovered = [pair for pair in undirected if not set(pair) & given]
        note(f"{len(uncovered)} breaking master pairs with neither master padded by the flow")
        for left, right in uncovered:
            print(f"FAIL unpadded pair {left} {right}")
        status |= bool(uncovered)

    # Check the abutments of a placed design
    if args.def_path:
        units, components = read_def(args.def_path)
        rows = {}
        for component in components:
            if component[1] in sides:
                rows.setdefault(component[3], []).append(component)
        listed = given if given is not None else set(padded)
        abutments, facing, exposed, hits = 0, 0, [], []
        for row in rows.values():
            row.sort(key=lambda component: component[2])
            for left, right in zip(row, row[1:]):
                if left[2] + round(lef[left[1]]["width"] * units) != right[2]:
                    continue
                abutments += 1
                left_side = sides[left[1]][1 if left[4] in FLIPPED else 0]
                right_side = sides[right[1]][0 if right[4] in FLIPPED else 1]
                if left_side.region.is_empty() or right_side.region.is_empty():
                    continue
                facing += 1
                if listed & {left[1], right[1]}:
                    exposed.append((left, right))
                if (left_side.key, right_side.key) in risky:
                    hits.append((left, right, risky[(left_side.key, right_side.key)]))
        which = "flow's" if given is not None else "derived"
        note(f"{args.def_path}: {len(components)} placed cells, {abutments} abutments, "
             f"{facing} with npc on both sides")
        note(f"  {sum(1 for c in components if c[1] in listed)} cells of the {which} list, "
             f"in {len(exposed)} abutments with npc on both sides")
        note(f"  {len(hits)} abutments break npc.2")
        for left, right, closest in hits:
            message = (f"abutment {left[0]} ({left[1]} {left[4]}) | {right[0]} ({right[1]} {right[4]}) "
                       f"at ({right[2] / units:.2f}, {right[3] / units:.2f}), npc {closest:.3f} um apart")
            print(f"FAIL {message}")
            lines.append(message)
        if given is not None:
            for left, right in exposed:
                print(f"FAIL padding not kept: {left[0]} ({left[1]}) abuts {right[0]} ({right[1]})")
            status |= bool(exposed)
        status |= bool(hits)

    # Write the list and the report
    if args.tcl:
        with open(args.tcl, "w") as stream:
            stream.write("# Generated by scripts/npc_cells.py from the kit's cells, rerun with make npc-cells\n")
            stream.write(f"# Masters whose npc breaks npc.2 ({spacing_um} um) beside an abutting cell\n")
            stream.write("set ::npc_edge_cells {\n")
            stream.writelines(f"  {name}\n" for name in padded)
            stream.write("}\n")
        print(f"wrote {args.tcl}")
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print(f"wrote {args.report}")
    print(f"npc cells took {time.time() - started:.1f} s")
    sys.exit(status)


if __name__ == "__main__":
    main()
