#!/usr/bin/env python3
# Floorplan and scan targets

import argparse
import os
import pathlib
import re
import sys

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__e?df\w+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e?df\w+)$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv)_\d+$")
SUPPLY_USES = {"POWER", "GROUND"}


class Def:
    """The parts of a DEF file that the rules read, in microns."""

    def __init__(self, path):
        self.path = path
        text = pathlib.Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        x0, y0, x1, y1 = map(float, re.search(
            r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
        self.die = tuple(value / self.units for value in (x0, y0, x1, y1))
        self.rows = [(float(x) / self.units, float(y) / self.units, int(count), float(step) / self.units)
                     for x, y, count, step in re.findall(
                         r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
        self.components = {}
        for name, master, status, x, y, orient in re.findall(
                r"^\s+- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?",
                self.section(text, "COMPONENTS"), re.M):
            location = (float(x) / self.units, float(y) / self.units) if status else None
            self.components[name] = {"master": master, "location": location, "orient": orient}
        self.pins = {}
        for block in self.items(self.section(text, "PINS")):
            name = block.split()[0]
            use = re.search(r"\+ USE (\S+)", block)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
            shapes = [(layer, *(float(v) / self.units for v in box)) for layer, *box in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)]
            self.pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "location": (float(placed.group(1)) / self.units, float(placed.group(2)) / self.units)
                if placed else None,
                "shapes": shapes,
            }
        self.nets = {}
        self.net_of = {}
        for block in self.items(self.section(text, "NETS")):
            name = block.split()[0]
            members = re.findall(r"\( (\S+) (\S+) \)", block)
            self.nets[name] = members
            for member in members:
                self.net_of[member] = name
        self.soft_blockages = len(re.findall(r"PLACEMENT \+ SOFT", self.section(text, "BLOCKAGES")))
        self.wire_layers = set(re.findall(r"(?:ROUTED|NEW|LAYER) (\w+)", self.section(text, "NETS")))
        self.wire_layers |= set(re.findall(r"(?:ROUTED|NEW) (\w+)", self.section(text, "SPECIALNETS")))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def items(section):
        return [item.strip() for item in re.split(r"^\s*- ", section, flags=re.M) if item.strip()]

    def core_area(self):
        return sum(count * step * 2.72 for _, _, count, step in self.rows)


def read_settings(path):
    """The plain 'set NAME VALUE' lines of a flow's setup.tcl."""
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^set (\w+) (.+)$", line.strip())
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            settings[name] = value[1:-1].split()
        elif value.startswith("[") or value.startswith("$"):
            continue
        else:
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    return settings


def read_cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = pathlib.Path(path).read_text()
        for name, width, height in re.findall(
                r"^MACRO (\S+).*?^\s+SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S):
            sizes[name] = float(width) * float(height)
    return sizes


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = pathlib.Path(path).read_text()
        for name, width, height in re.findall(
                r"^MACRO (\S+).*?^\s+SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def port_bits(names, pins):
    bits = []
    for name in names:
        if name in pins:
            bits.append(name)
            continue
        found = sorted((int(m.group(1)), pin) for pin in pins
                       for m in [re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)] if m)
        if not found:
            raise ValueError(f"no port {name} in the DEF")
        bits += [pin for _, pin in found]
    return bits


RULES = {}


def rule(level, name):
    def register(function):
        RULES.setdefault(level, []).append((name, function))
        return function
    return register


# Partition rules

@rule("gdr_chain", "aspect")
def chain_aspect(context):
    x0, y0, x1, y1 = context.placed.die
    ratio = (y1 - y0) / (x1 - x0)
    target = context.settings["aspect"]
    error = abs(ratio / target - 1)
    return error <= 0.02, f"height over width {ratio:.3f}, target {target:.1f} within 2% ({100 * error:.2f}%)"


@rule("gdr_chain", "utilization at floorplan")
def chain_floorplan_utilization(context):
    plan = context.floorplan
    cells = [c["master"] for c in plan.components.values() if c["master"] in context.sizes
             and not c["master"].startswith("sky130_fd_sc_hd__tap")]
    synthesized = sum(context.sizes[m] for m in cells)
    scan = sum(context.sizes.get(f"sky130_fd_sc_hd__s{m[len('sky130_fd_sc_hd__'):]}", context.sizes[m])
               - context.sizes[m] for m in cells if PLAIN_FLOP.match(m))
    planned = synthesized + scan + context.settings["clock_repair_margin"] * synthesized
    utilization = 100 * planned / plan.core_area()
    target = 100 * context.settings["utilization"]
    return abs(utilization - target) <= 3, (
        f"{utilization:.1f}% planned ({synthesized:.0f} um2 synthesized, {scan:.0f} scan, "
        f"{100 * context.settings['clock_repair_margin']:.0f}% clock and repair), target {target:.0f}% within 3 points")


@rule("gdr_chain", "utilization after placement")
def chain_placed_utilization(context):
    area = sum(context.sizes.get(c["master"], 0) for c in context.placed.components.values())
    utilization = 100 * area / context.placed.core_area()
    target = 100 * context.settings["utilization"]
    return abs(utilization - target) <= 3, f"{utilization:.1f}% with taps, target {target:.0f}% within 3 points"


@rule("gdr_chain", "pins on the south edge")
def chain_pin_edge(context):
    die_bottom = context.placed.die[1]
    off = []
    for name, pin in context.signal_pins.items():
        if pin["location"] is None:
            off.append(f"{name} unplaced")
            continue
        bottom = pin["location"][1] + min(shape[2] for shape in pin["shapes"])
        if abs(bottom - die_bottom) > 0.01:
            off.append(f"{name} at y {pin['location'][1]:.2f}")
    return not off, f"{len(context.signal_pins) - len(off)} of {len(context.signal_pins)} pins on the south edge" + (
        f"; off: {', '.join(off[:5])}" if off else "")


@rule("gdr_chain", "pin order")
def chain_pin_order(context):
    settings = context.settings
    expected = port_bits(settings["pins_west"] + settings["pins_beside_clock_west"] + settings["pins_clock"]
                         + settings["pins_beside_clock_east"] + settings["pins_east"], context.signal_pins)
    placed = [name for name, pin in context.signal_pins.items() if pin["location"] is not None]
    actual = sorted(placed, key=lambda name: context.signal_pins[name]["location"][0])
    if actual == expected:
        return True, f"{len(actual)} pins west to east as set, buses bit 0 first"
    first = next(i for i, (a, e) in enumerate(zip(actual + [None] * len(expected), expected)) if a != e)
    return False, f"pin {first} is {actual[first] if first < len(actual) else 'missing'}, expected {expected[first]}"


@rule("gdr_chain", "routing layers")
def chain_layers(context):
    lowest = LAYERS.index(context.settings["min_routing_layer"])
    highest = LAYERS.index(context.settings["max_routing_layer"])
    allowed = set(LAYERS[lowest:highest + 1])
    used = set(context.placed.wire_layers) & set(LAYERS)
    used |= {shape[0] for pin in context.placed.pins.values() for shape in pin["shapes"]}
    outside = sorted(used - allowed)
    return not outside, f"layers used {sorted(used)}, allowed {context.settings['min_routing_layer']} to " \
                        f"{context.settings['max_routing_layer']}" + (f"; outside: {outside}" if outside else "")


@rule("gdr_chain", "every flop a scan flop")
def chain_scan_flops(context):
    masters = [c["master"] for c in context.placed.components.values()]
    plain = [m for m in masters if PLAIN_FLOP.match(m)]
    scan = [m for m in masters if SCAN_FLOP.match(m)]
    return not plain and scan, f"{len(scan)} scan flops, {len(plain)} plain flops"


@rule("gdr_chain", "scan chains")
def chain_scan_chains(context):
    count = int(context.settings["scan_chains"])
    lengths = []
    for chain in range(count):
        length, end = trace_chain(context.placed, f"scan_in[{chain}]")
        if end != f"scan_out[{chain}]":
            return False, f"chain {chain} runs from scan_in[{chain}] through {length} flops to {end}"
        lengths.append(length)
    total = sum(context.placed.components[name]["master"] is not None for name in context.placed.components
                if SCAN_FLOP.match(context.placed.components[name]["master"]))
    spread = (max(lengths) - min(lengths)) / max(lengths)
    ok = spread <= 0.02 and sum(lengths) == total
    return ok, f"{count} chains of {lengths} flops ({total} scan flops), lengths within " \
               f"{100 * spread:.2f}% (2% allowed)"


# Top rules

# The event buffer's SRAM; a derivative names its own in SRAM_NAME
SRAM_MASTER = os.environ.get("SRAM_NAME") or "sky130_sram_1kbyte_1rw1r_32x256_8"
PARTITION_MASTER = "gdr_chain"
UNROTATED = {"N", "S", "FN", "FS"}
LATCH = re.compile(r"^sky130_fd_sc_hd__dl\w+$")
# Repair also drives long nets through inverting buffers (bufinv).
TOP_INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|bufinv|clkinvlp)_\d+$")


def macro_boxes(context, master):
    """Boxes (x0, y0, x1, y1) of the placed instances of a macro master, by name."""
    width, height = context.macro_sizes[master]
    boxes = {}
    for name, component in context.placed.components.items():
        if component["master"] == master and component["location"] is not None:
            x, y = component["location"]
            boxes[name] = (x, y, x + width, y + height)
    return boxes


def gap(first, second):
    """The horizontal and vertical space between two boxes, negative where they overlap."""
    horizontal = max(first[0], second[0]) - min(first[2], second[2])
    vertical = max(first[1], second[1]) - min(first[3], second[3])
    return horizontal, vertical


@rule("gdr_top", "aspect")
def top_aspect(context):
    x0, y0, x1, y1 = context.placed.die
    ratio = (x1 - x0) / (y1 - y0)
    target = context.settings["aspect"]
    error = abs(ratio / target - 1)
    return error <= 0.02, f"width over height {ratio:.3f} ({x1 - x0:.2f} x {y1 - y0:.2f} um), " \
                          f"target {target:.1f} within 2% ({100 * error:.2f}%)"


@rule("gdr_top", "macro orientation")
def top_orientation(context):
    wrong = []
    for name, component in context.placed.components.items():
        allowed = {SRAM_MASTER: UNROTATED, PARTITION_MASTER: {"N", "FN"}}.get(component["master"])
        if allowed is not None and component["orient"] not in allowed:
            wrong.append(f"{name} {component['orient']}")
    counts = {master: len(macro_boxes(context, master)) for master in (SRAM_MASTER, PARTITION_MASTER)}
    ok = not wrong and counts[SRAM_MASTER] == 8 and counts[PARTITION_MASTER] == 4
    return ok, f"{counts[SRAM_MASTER]} SRAMs unrotated, {counts[PARTITION_MASTER]} partitions R0 or MY" + (
        f"; wrong: {', '.join(wrong)}" if wrong else "")


@rule("gdr_top", "partition channels")
def top_partition_channels(context):
    boxes = sorted(macro_boxes(context, PARTITION_MASTER).values())
    limit = context.settings["chain_channel"]
    channels = [second[0] - first[2] for first, second in zip(boxes, boxes[1:])]
    level = len({round(box[1], 3) for box in boxes}) == 1
    ok = len(boxes) == 4 and level and all(0 <= channel <= limit + 0.01 for channel in channels)
    return ok, f"channels {[round(channel, 2) for channel in channels]} um, at most {limit:.0f}, " \
               f"south edges {'level' if level else 'not level'}"


@rule("gdr_top", "SRAM corridors")
def top_sram_corridors(context):
    srams = macro_boxes(context, SRAM_MASTER)
    others = {**srams, **macro_boxes(context, PARTITION_MASTER)}
    corridor = context.settings["sram_corridor"]
    rows = context.placed.rows
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + 2.72)
    narrow = []
    for name, box in srams.items():
        edges = (box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
        if min(edges) < corridor - 0.01:
            narrow.append(f"{name} to the core edge {min(edges):.2f} um")
        for other, other_box in others.items():
            if other == name:
                continue
            horizontal, vertical = gap(box, other_box)
            space = horizontal if vertical < 0 else vertical if horizontal < 0 else None
            if space is not None and space < corridor - 0.01:
                narrow.append(f"{name} to {other} {space:.2f} um")
    return not narrow, f"every SRAM at least {corridor:.0f} um from its neighbours and the core edge" + (
        f"; narrow: {', '.join(sorted(set(narrow))[:4])}" if narrow else "")


@rule("gdr_top", "SRAM top edges on the grid")
def top_sram_grid(context):
    grid = context.settings["sram_grid"]
    offset = context.settings["sram_grid_offset"]
    misses = {}
    for name, box in macro_boxes(context, SRAM_MASTER).items():
        residue = (box[3] - offset) % grid
        misses[name] = min(residue, grid - residue)
    worst = max(misses.values())
    return worst <= 0.2, f"top edges {offset} um above a multiple of {grid} um, worst miss {worst:.2f} um (0.2 allowed)"


@rule("gdr_top", "pin sides and order")
def top_pin_order(context):
    order = {}
    with open(context.pin_order) as handle:
        next(handle)
        for line in handle:
            edge, index, port, bit = line.strip().split(",")
            name = f"{port}[{bit}]" if bit else port
            order.setdefault(edge, []).append((int(index), name))
    x0, y0, x1, y1 = context.placed.die
    faults = []
    for edge, entries in order.items():
        entries.sort()
        along = 0 if edge == "south" else 1
        previous = None
        for _, name in entries:
            pin = context.placed.pins.get(name.replace("[", "\\[").replace("]", "\\]")) or \
                context.placed.pins.get(name)
            if pin is None or pin["location"] is None:
                faults.append(f"{name} unplaced")
                continue
            x, y = pin["location"]
            if (edge == "south" and abs(y - y0) > 1.0) or (edge == "west" and abs(x - x0) > 1.0):
                faults.append(f"{name} off the {edge} edge")
            if previous is not None and pin["location"][along] <= previous:
                faults.append(f"{name} out of order")
            previous = pin["location"][along]
    listed = sum(len(entries) for entries in order.values())
    return not faults, f"{listed} pins on their edges in the order of {context.pin_order}" + (
        f"; faults: {', '.join(faults[:5])}" if faults else "")


@rule("gdr_top", "pins inside the die by the margin")
def top_pin_margin(context):
    margin = float(context.settings.get("south_pin_margin", context.settings["die_margin"]))
    x0, y0, x1, y1 = context.placed.die
    outside = []
    for name, pin in context.signal_pins.items():
        if pin["location"] is None:
            continue
        x, y = pin["location"]
        along, low, high = (x, x0, x1) if abs(y - y0) <= 1.0 or abs(y - y1) <= 1.0 else (y, y0, y1)
        if along < low + margin or along > high - margin:
            outside.append(f"{name} at {along:.2f}")
    return not outside, f"{len(context.signal_pins)} signal pins at least {margin:.1f} um from the die's corners" + (
        f"; outside: {', '.join(outside[:5])}" if outside else "")


@rule("gdr_top", "clock pin at the band")
def top_clock_pin(context):
    srams = macro_boxes(context, SRAM_MASTER).values()
    partitions = macro_boxes(context, PARTITION_MASTER).values()
    band_bottom = max(box[3] for box in srams if box[1] < min(p[1] for p in partitions))
    band_top = min(box[1] for box in partitions)
    y = context.placed.pins["clk"]["location"][1]
    return band_bottom <= y <= band_top, f"clk at y {y:.2f}, band from {band_bottom:.2f} to {band_top:.2f}"


@rule("gdr_top", "soft blockages in the channels")
def top_blockages(context):
    count = context.placed.soft_blockages
    return count >= 8, f"{count} soft placement blockages (3 between south SRAMs, 3 between partitions, 2 corridors)"


@rule("gdr_top", "routing layers")
def top_layers(context):
    return chain_layers(context)


@rule("gdr_top", "every flop a scan flop")
def top_scan_flops(context):
    return chain_scan_flops(context)


@rule("gdr_top", "scan chains")
def top_scan_chains(context):
    count = int(context.settings["scan_chains"])
    lengths = []
    faults = []
    for chain in range(count):
        partition = f"u_chain{chain // 2}"
        entry_flops, _, entry = trace_top_chain(context.placed, ("PIN", f"scan_in[{chain}]"))
        if entry_flops or entry != (partition, f"scan_in[{chain % 2}]"):
            faults.append(f"scan_in[{chain}] reaches {entry} after {len(entry_flops)} flops")
        flops, latches, end = trace_top_chain(context.placed, (partition, f"scan_out[{chain % 2}]"))
        if end != ("PIN", f"scan_out[{chain}]"):
            faults.append(f"chain {chain} ends at {end}")
        if flops and "first" in flops[-1]:
            faults.append(f"chain {chain} ends on {flops[-1]}")
        lengths.append(len(flops))
    total = sum(1 for component in context.placed.components.values() if SCAN_FLOP.match(component["master"]))
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    ok = not faults and sum(lengths) == total and spread <= 0.02
    return ok, f"{count} top segments of {lengths} flops ({total} scan flops), within {100 * spread:.2f}% " \
               f"(2% allowed), each after its partition's scan_out" + (f"; faults: {', '.join(faults[:4])}" if faults else "")


def trace_top_chain(design, start):
    """Follow a top segment from a port or pin through scan flops and lockup latches to the
    partition input or scan output port that it ends on. Returns the flops, the latch count
    and the end."""
    flops = []
    latches = 0
    instance, pin = start
    net = design.net_of.get(start)
    if net is None:
        net = design.net_of.get((instance, pin.replace("[", "\\[").replace("]", "\\]")))
    visited = set()
    while net is not None:
        step = next_in_top_chain(design, net, visited)
        if step is None:
            return flops, latches, "nowhere"
        kind, instance, pin = step
        if kind in ("partition", "port"):
            return flops, latches, (instance, pin)
        if kind == "flop":
            flops.append(instance)
        else:
            latches += 1
        net = design.net_of.get((instance, "Q"))
    return flops, latches, "nowhere"


def next_in_top_chain(design, net, visited):
    """The scan flop, lockup latch or partition scan input that a net reaches through
    buffers and pairs of inverters, breadth first."""
    queue = [(net, False)]
    while queue:
        current, inverted = queue.pop(0)
        if (current, inverted) in visited:
            continue
        visited.add((current, inverted))
        for instance, pin in design.nets[current]:
            if inverted:
                break
            master = design.components.get(instance, {}).get("master", "")
            if pin == "SCD" and SCAN_FLOP.match(master):
                return "flop", instance, pin
            if pin == "D" and LATCH.match(master):
                return "latch", instance, pin
            if master == PARTITION_MASTER and pin.replace("\\", "").startswith("scan_in["):
                return "partition", instance, pin.replace("\\", "")
            if instance == "PIN" and pin.startswith("scan_out["):
                return "port", instance, pin
        for instance, pin in design.nets[current]:
            master = design.components.get(instance, {}).get("master", "")
            if pin == "A" and (BUFFER.match(master) or TOP_INVERTER.match(master)):
                following = design.net_of.get((instance, "X" if BUFFER.match(master) else "Y"))
                if following is not None:
                    queue.append((following, inverted != bool(TOP_INVERTER.match(master))))
    return None


def trace_chain(design, port):
    """Follow a chain from its input port through buffer trees and scan flops to an output port."""
    length = 0
    net = design.net_of.get(("PIN", port))
    visited = set()
    while net is not None:
        step = next_in_chain(design, net, port, visited)
        if step is None:
            return length, "nowhere"
        kind, name = step
        if kind == "port":
            return length, name
        length += 1
        net = design.net_of.get((name, "Q"))
    return length, "nowhere"


def next_in_chain(design, net, port, visited):
    """The scan flop or output port that a net reaches through buffers and pairs of
    inverters, breadth first."""
    queue = [(net, False)]
    while queue:
        current, inverted = queue.pop(0)
        if (current, inverted) in visited:
            continue
        visited.add((current, inverted))
        for instance, pin in design.nets[current]:
            if inverted:
                break
            if instance == "PIN" and pin != port and pin.startswith("scan_out"):
                return "port", pin
            master = design.components.get(instance, {}).get("master", "")
            if pin == "SCD" and SCAN_FLOP.match(master):
                return "flop", instance
        for instance, pin in design.nets[current]:
            master = design.components.get(instance, {}).get("master", "")
            if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                following = design.net_of.get((instance, "X" if BUFFER.match(master) else "Y"))
                if following is not None:
                    queue.append((following, inverted != bool(INVERTER.match(master))))
    return None


class Context:
    def __init__(self, placed, floorplan, settings, sizes):
        self.placed = placed
        self.floorplan = floorplan
        self.settings = settings
        self.sizes = sizes
        self.signal_pins = {name: pin for name, pin in placed.pins.items() if pin["use"] not in SUPPLY_USES}


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", default="gdr_chain", choices=sorted(RULES))
    parser.add_argument("--def", dest="def_path", help="placed DEF (default build/LEVEL/place.def)")
    parser.add_argument("--floorplan", help="floorplan DEF (default build/LEVEL/floorplan.def)")
    parser.add_argument("--settings", help="flow settings (default flow/LEVEL/setup.tcl)")
    parser.add_argument("--more-settings", help="a release's settings, read after the flow's")
    parser.add_argument("--chain-lef", default="build/gdr_chain/views/gdr_chain.lef", help="the partition's LEF")
    arguments = parser.parse_args()

    level = arguments.level
    placed_path = arguments.def_path or f"build/{level}/place.def"
    floorplan_path = arguments.floorplan or f"build/{level}/floorplan.def"
    settings_path = arguments.settings or f"flow/{level}/setup.tcl"
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lef"

    print(f"check_floorplan: {level}, reading {placed_path}, {floorplan_path} and {settings_path}")
    for path in (placed_path, floorplan_path, settings_path):
        if not pathlib.Path(path).is_file():
            print(f"FAIL missing input {path}")
            return 1
    settings = read_settings(settings_path)
    if arguments.more_settings:
        if not pathlib.Path(arguments.more_settings).is_file():
            print(f"FAIL missing input {arguments.more_settings}")
            return 1
        settings.update(read_settings(arguments.more_settings))
    context = Context(Def(placed_path), Def(floorplan_path), settings,
                      read_cell_sizes([kit / "sky130_fd_sc_hd.lef", kit / "sky130_ef_sc_hd.lef"]))

    if level == "gdr_top":
        context.pin_order = "doc/pin_order.csv"
        context.macro_sizes = read_macro_sizes([
            kit.parent.parent / "sky130_sram_macros/lef" / f"{SRAM_MASTER}.lef",
            pathlib.Path(arguments.chain_lef)])

    passed = failed = 0
    for name, check in RULES[level]:
        try:
            ok, detail = check(context)
        except (KeyError, ValueError, StopIteration) as error:
            ok, detail = False, f"could not be judged: {error!r}"
        print(f"{'ok  ' if ok else 'FAIL'} {name}: {detail}")
        passed += bool(ok)
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
