#!/usr/bin/env python3
"""Spare cells of a placed level"""

import argparse
import math
import os
import re
import sys
import time

CELL_LEFS = ["sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef", "sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef"]
STANDARD_CELL = re.compile(r"^sky130_(fd|ef)_sc_hd__")
NOT_COUNTED = re.compile(r"__(fill_|decap_|tap_|tapv|lpflow_decapkapwr_)")
BUFFER = re.compile(r"__(clk)?(buf|inv|bufinv|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
REGISTER = re.compile(r"__(s?e?df\w*|dl[xr]\w*)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
TIE = re.compile(r"__conb_\d+$")
DIODE = re.compile(r"__diode_\d+$")
SPARE = re.compile(r"^spare_(\d+)_([a-z][a-z0-9]*)_(\d+)$")
# A spare gate that a few clusters share, its enable buffer, and the leaves and padding below it
SPARE_CLOCK = re.compile(r"^spare_clock_\d+(_\w+)?$")
FREE_COUNTED = {"flop", "clock gate", "logic"}
SWAPPED = {"E", "W", "FE", "FW"}
COMPONENT_KEYWORDS = {"PLACED", "FIXED", "COVER", "UNPLACED", "SOURCE", "REGION", "WEIGHT", "HALO",
                      "ROUTEHALO", "EEQMASTER", "PROPERTY", "MASKSHIFT"}


class Unparsed(Exception):
    pass


def read_lefs(paths):
    """Size and output pins of every macro."""
    cells = {}
    for path in paths:
        name = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"width": 0.0, "height": 0.0, "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4:
                    cells[name]["width"] = float(words[1])
                    cells[name]["height"] = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    cells[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return cells


def unescape(name):
    return name.replace("\\", "")


def parse_component(tokens):
    """Instance, master and placement (x, y, orientation or None) of one statement."""
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise Unparsed("unparsed component statement")
    instance, master = unescape(tokens[1]), tokens[2]
    place = None
    index = 3
    while tokens[index] != ";":
        if tokens[index] != "+" or tokens[index + 1] not in COMPONENT_KEYWORDS:
            raise Unparsed(f"unparsed component {instance}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            if tokens[index] != "(" or tokens[index + 3] != ")":
                raise Unparsed(f"unparsed placement of {instance}")
            try:
                place = (int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 4])
            except ValueError:
                raise Unparsed(f"unparsed placement of {instance}") from None
            index += 5
        while tokens[index] not in ("+", ";"):
            index += 1
    return instance, master, place


def parse_connections(tokens, start):
    """(instance, pin) pairs from start up to the first + or ;, and the index after them."""
    pairs = []
    index = start
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        if tokens[index] != "(" or ")" not in tokens[index:index + 6]:
            raise Unparsed("unparsed connection list")
        end = tokens.index(")", index)
        group = tokens[index + 1:end]
        if len(group) not in (2, 4) or (len(group) == 4 and group[2:] != ["+", "SYNTHESIZED"]):
            raise Unparsed("unparsed connection list")
        pairs.append((unescape(group[0]), unescape(group[1])))
        index = end + 1
    return pairs, index


def read_def(path):
    """Components, and the nets of every instance pin, from a placed or routed DEF."""
    design = {"units": None, "name": None, "components": [], "nets": {}, "net_pins": {}, "supply_pins": set()}
    section = None
    declared = {}
    statement = []
    connections = None
    net_count = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            try:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue

                # Header and section boundaries
                if section is None:
                    if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                        design["units"] = int(words[3])
                    elif words[0] == "DESIGN":
                        design["name"] = words[1]
                    elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                        section = words[0]
                        declared[section] = int(words[1])
                        net_count = 0
                    continue
                if words[:2] == ["END", section]:
                    if statement or connections is not None:
                        raise Unparsed("statement cut short by END")
                    if section != "COMPONENTS" and net_count != declared[section]:
                        raise Unparsed(f"{net_count} nets against {declared[section]} declared")
                    section = None
                    continue

                # Components, one statement to each semicolon
                if section == "COMPONENTS":
                    if not statement and words[0] != "-":
                        raise Unparsed("unparsed component statement")
                    statement.extend(words)
                    if words[-1] == ";":
                        design["components"].append(parse_component(statement))
                        statement = []
                    continue

                # Nets: connections first, then routing, which is skipped
                if connections is None:
                    if words[0] != "-" or len(words) < 2:
                        raise Unparsed("unparsed net statement")
                    name = unescape(words[1])
                    connections = []
                    listing = True
                    start = 2
                    net_count += 1
                else:
                    start = 0
                if listing:
                    pairs, index = parse_connections(words, start)
                    connections.extend(pairs)
                    listing = index == len(words)
                if words[-1] == ";":
                    if section == "NETS":
                        design["net_pins"][name] = connections
                    for instance, pin in connections:
                        if instance == "*" or instance == "PIN":
                            continue
                        if section == "NETS":
                            design["nets"][(instance, pin)] = (name, len(connections))
                        else:
                            design["supply_pins"].add((instance, pin))
                    connections = None
            except (Unparsed, IndexError, ValueError) as error:
                detail = str(error) if isinstance(error, Unparsed) else "unparsed statement"
                raise Unparsed(f"{path}:{number}: {detail}: '{line.strip()[:100]}'") from None
    if section is not None:
        raise Unparsed(f"{path}: the file ends inside {section}")
    if "COMPONENTS" not in declared:
        raise Unparsed(f"{path}: no COMPONENTS section")
    if len(design["components"]) != declared["COMPONENTS"]:
        raise Unparsed(f"{path}: {len(design['components'])} components against "
                       f"{declared['COMPONENTS']} declared")
    if "NETS" not in declared:
        raise Unparsed(f"{path}: no NETS section")
    if not design["units"]:
        raise Unparsed(f"{path}: no UNITS DISTANCE MICRONS line")
    return design


def centre(place, size, units):
    x, y, orientation = place
    width, height = size
    if orientation in SWAPPED:
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--level", help="name in the report; default the DEF's design")
    parser.add_argument("--cell-lef", nargs="+", help="cell LEFs; default the kit's sky130_fd_sc_hd and sky130_ef_sc_hd")
    parser.add_argument("--limit", type=float, default=150.0, help="largest distance from a register to a cluster, um")
    parser.add_argument("--near", help="comma-separated instance prefixes of the units whose capacity is checked")
    parser.add_argument("--need-flops", type=int, default=8)
    parser.add_argument("--need-gates", type=int, default=40)
    parser.add_argument("--report", help="copy of the printed report")
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text=""):
        print(text)
        lines.append(text)

    def finish():
        for failure in failures:
            say(f"FAIL {failure}")
        say("spare report: " + ("FAIL" if failures else "PASS"))
        if args.report:
            os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
            with open(args.report, "w") as stream:
                stream.write("\n".join(lines) + "\n")
        sys.exit(1 if failures else 0)

    # Read the cells and the layout
    started = time.time()
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
    lef_paths = args.cell_lef or [os.path.join(kit, path) for path in CELL_LEFS]
    try:
        cells = read_lefs(lef_paths)
        print(f"spare report: read {len(cells)} cells from {len(lef_paths)} LEFs")
        design = read_def(args.def_path)
    except (OSError, Unparsed) as error:
        failures.append(str(error))
        finish()
    units = design["units"]
    level = args.level or design["name"]
    print(f"spare report: read {len(design['components'])} components and "
          f"{len(design['nets'])} net pins in {time.time() - started:.1f} s")

    # Sort the components
    masters = {}
    macros = {}
    spares = []
    registers = []
    unplaced = []
    misnamed = []
    logic_area = 0.0
    for instance, master, place in design["components"]:
        masters[instance] = master
        if master not in cells or not STANDARD_CELL.match(master):
            if STANDARD_CELL.match(master):
                failures.append(f"{instance}: master {master} is in no cell LEF")
            else:
                macros[master] = macros.get(master, 0) + 1
            continue
        if NOT_COUNTED.search(master):
            continue
        cell = cells[master]
        area = cell["width"] * cell["height"]
        logic_area += area
        leaf = instance.rsplit(".", 1)[-1].rsplit("/", 1)[-1]
        spare = SPARE.match(leaf)
        shared = SPARE_CLOCK.match(leaf)
        if leaf.startswith("spare_") and not spare and not shared:
            misnamed.append((instance, master.split("__", 1)[1], area))
        if not spare and not shared and not REGISTER.search(master):
            continue
        if place is None:
            unplaced.append(instance)
            continue
        point = centre(place, (cell["width"], cell["height"]), units)
        if spare:
            spares.append({"name": instance, "master": master, "cluster": int(spare.group(1)),
                           "kind": spare.group(2), "area": area, "point": point})
        elif shared:
            spares.append({"name": instance, "master": master, "cluster": None,
                           "kind": "clock", "area": area, "point": point})
        else:
            registers.append((instance, point))
    if unplaced:
        failures.append(f"{len(unplaced)} spares or registers are not placed, such as {unplaced[0]}")

    # Decide which spares are still free
    tie_nets = set()
    for (instance, pin), (net, _) in design["nets"].items():
        master = masters.get(instance, "")
        if TIE.search(master) and pin in cells.get(master, {}).get("outputs", ()):
            tie_nets.add(net)
    spare_names = {spare["name"] for spare in spares}

    # A spare clock gate clocks its own cluster's flops through buffers, so it counts as
    # free while nothing but spares hangs below it.
    def feeds_spares_only(instance, pin, depth=0):
        net = design["nets"].get((instance, pin), (None, 0))[0]
        for load, load_pin in design["net_pins"].get(net, []):
            if (load, load_pin) == (instance, pin) or load in spare_names:
                continue
            master = masters.get(load, "")
            if depth > 8 or not BUFFER.search(master) or load_pin in cells[master]["outputs"]:
                return False
            if not all(feeds_spares_only(load, output, depth + 1) for output in cells[master]["outputs"]):
                return False
        return True

    for spare in spares:
        master = spare["master"]
        if REGISTER.search(master):
            spare["function"] = "flop"
            key = (spare["name"], "D")
            spare["free"] = (key in design["supply_pins"]
                             or design["nets"].get(key, (None, 0))[0] in tie_nets)
        else:
            if CLOCK_GATE.search(master):
                spare["function"] = "clock gate"
            elif TIE.search(master):
                spare["function"] = "tie"
            elif DIODE.search(master):
                spare["function"] = "diode"
            else:
                spare["function"] = "logic"
            outputs = cells[master]["outputs"]
            if spare["function"] == "clock gate":
                spare["free"] = all(feeds_spares_only(spare["name"], pin) for pin in outputs)
            else:
                spare["free"] = all(design["nets"].get((spare["name"], pin), (None, 1))[1] <= 1
                                    for pin in outputs)

    # Clusters and their centres
    clusters = {}
    for spare in spares:
        if spare["cluster"] is not None:
            clusters.setdefault(spare["cluster"], []).append(spare)
    centres = {}
    for number, members in clusters.items():
        centres[number] = (sum(s["point"][0] for s in members) / len(members),
                           sum(s["point"][1] for s in members) / len(members))

    say(f"spare report: {level}, {args.def_path}")
    if macros:
        say("macros left out: " + ", ".join(f"{name} x{count}" for name, count in sorted(macros.items())))
    if not spares:
        failures.append("no spare cells (spare_<cluster>_<kind>_<index>) in the DEF")
    if not registers:
        failures.append("no registers outside the spares in the DEF")
    if not spares or not registers:
        finish()

    # Spare cells by kind
    kinds = {}
    for spare in spares:
        entry = kinds.setdefault(spare["kind"], {"cells": 0, "free": 0, "area": 0.0, "masters": set(),
                                                 "function": spare["function"]})
        entry["cells"] += 1
        entry["free"] += spare["free"]
        entry["area"] += spare["area"]
        entry["masters"].add(spare["master"].split("__", 1)[1])
    spare_area = sum(entry["area"] for entry in kinds.values())
    rule = f"{'=' * 8}  {'=' * 10}  {'=' * 5}  {'=' * 5}  {'=' * 9}  {'=' * 22}"
    say()
    sizes = sorted(len(members) for members in clusters.values())
    say(f"{len(clusters)} clusters of {sizes[0]} to {sizes[-1]} cells, {len(spares)} spare cells")
    say()
    say(rule)
    say(f"{'Kind':8}  {'Function':10}  {'Cells':>5}  {'Free':>5}  {'Area um2':>9}  Masters")
    say(rule)
    for kind, entry in sorted(kinds.items()):
        free = f"{entry['free']:5d}" if entry["function"] in FREE_COUNTED else f"{'-':>5}"
        say(f"{kind:8}  {entry['function']:10}  {entry['cells']:5d}  {free}  {entry['area']:9.1f}  "
            f"{' '.join(sorted(entry['masters']))}")
    free = sum(s["free"] for s in spares if s["function"] in FREE_COUNTED)
    say(f"{'Total':8}  {'':10}  {len(spares):5d}  {free:5d}  {spare_area:9.1f}")
    say(rule)
    say()
    if misnamed:
        say(f"{len(misnamed)} cells named spare_* are not spares and count as logic "
            f"({sum(area for _, _, area in misnamed):.1f} um2), such as {misnamed[0][0]} ({misnamed[0][1]})")
    share = 100.0 * spare_area / logic_area
    say(f"standard-cell area {logic_area:.1f} um2 with spares, {logic_area - spare_area:.1f} um2 without "
        f"(fill, tap and decap left out); spares take {share:.2f}%")

    # Distance from each register to the nearest cluster
    def nearest(point):
        return min((math.dist(point, where), number) for number, where in centres.items())

    distances = [(nearest(point), instance) for instance, point in registers]
    (worst, worst_cluster), worst_register = max(distances)
    over = [instance for (distance, _), instance in distances if distance > args.limit]
    say(f"registers: {len(registers)}, worst {worst_register} at {worst:.1f} um from cluster {worst_cluster}, "
        f"{len(over)} over {args.limit:g} um")
    if over:
        failures.append(f"{len(over)} registers are over {args.limit:g} um from the nearest spare cluster, "
                        f"worst {worst_register} at {worst:.1f} um")

    # Free spares near the named units
    if args.near:
        prefixes = [unescape(prefix) for prefix in args.near.split(",") if prefix]
        unit_registers = [point for instance, point in registers if instance.startswith(tuple(prefixes))]
        if not unit_registers:
            failures.append(f"no registers under {args.near}")
        else:
            middle = (sum(p[0] for p in unit_registers) / len(unit_registers),
                      sum(p[1] for p in unit_registers) / len(unit_registers))
            close = sorted(number for number, where in centres.items() if math.dist(where, middle) <= args.limit)
            free_flops = sum(1 for s in spares if s["cluster"] in close and s["free"] and s["function"] == "flop")
            free_gates = sum(1 for s in spares if s["cluster"] in close and s["free"] and s["function"] == "logic")
            listed = ", ".join(map(str, close)) or "none"
            say(f"near {args.near}: {len(unit_registers)} registers, centroid ({middle[0]:.1f}, {middle[1]:.1f}) um, "
                f"{len(close)} cluster{'' if len(close) == 1 else 's'} within {args.limit:g} um ({listed})")
            say(f"  free flops {free_flops} (need {args.need_flops}), "
                f"free logic gates {free_gates} (need {args.need_gates})")
            if free_flops < args.need_flops:
                failures.append(f"free spare flops near {args.near}: {free_flops}, short of {args.need_flops}")
            if free_gates < args.need_gates:
                failures.append(f"free spare logic gates near {args.near}: {free_gates}, short of {args.need_gates}")
    finish()


if __name__ == "__main__":
    main()
