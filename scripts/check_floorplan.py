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
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")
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
    context = Context(Def(placed_path), Def(floorplan_path), read_settings(settings_path),
                      read_cell_sizes([kit / "sky130_fd_sc_hd.lef", kit / "sky130_ef_sc_hd.lef"]))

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
