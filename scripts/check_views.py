#!/usr/bin/env python3
"""Hand-off views against the layout and the timing"""

import argparse
import csv
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
SLOW, FAST = CORNERS
ALL_CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
SUPPLIES = {"VPWR": "POWER", "VGND": "GROUND"}
CLOCK = "clk"
TOP_CLOCKS = ("clk", "reg_clk_out")
# Asynchronous inputs that the constraints bound by set_max_delay from the pin. The
# view gives them a setup arc against the clock tree instead, so the two are printed
# side by side and not compared.
TOP_BOUND_INPUTS = ("rst_n", "s_axi_aresetn")

# sky130's GDS numbers: metal layer, and the datatypes of pin shapes and labels
GDS_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
LABEL_DATATYPE = 5
BOUNDARY = (235, 4)

# Comparison point, taken as the nearest index value that every table has
CLOCK_SLEW_NS = 0.2
DATA_SLEW_NS = 0.2
PORT_LOAD_PF = 0.020

TOLERANCE_NS = 0.010
TOLERANCE_SHARE = 0.02


class ViewError(Exception):
    pass


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, attribute, default=None):
        return self.attributes.get(attribute, default)


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"[^"]*"|[(){}:;,]|[^\s(){}:;,"\\]+|\\', re.S)


def liberty_tokens(text):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise ViewError(f"unparsed text at character {position}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        tokens.append(token)
    if position != len(text):
        raise ViewError(f"unparsed text at character {position}")
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    with open(path) as stream:
        tokens = liberty_tokens(stream.read())
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise ViewError("unexpected end of file")
        token = tokens[index]
        if expected and token != expected:
            raise ViewError(f"expected '{expected}' at token {index}, found '{token}'")
        index += 1
        return token

    def body(group):
        while True:
            word = take()
            if word == "}":
                return
            mark = take()
            if mark == ":":
                words = []
                while tokens[index] != ";":
                    words.append(unquote(take()))
                take(";")
                group.attributes[word] = " ".join(words)
            elif mark == "(":
                args = []
                while tokens[index] != ")":
                    token = take()
                    if token != ",":
                        args.append(unquote(token))
                take(")")
                if index < len(tokens) and tokens[index] == "{":
                    take("{")
                    child = Group(word, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if index < len(tokens) and tokens[index] == ";":
                        take(";")
                    group.attributes[word] = args
            else:
                raise ViewError(f"unparsed statement '{word} {mark}' at token {index}")

    kind = take()
    take("(")
    args = []
    while tokens[index] != ")":
        token = take()
        if token != ",":
            args.append(unquote(token))
    take(")")
    take("{")
    library = Group(kind, args)
    body(library)
    if kind != "library" or index != len(tokens):
        raise ViewError("not one library group")
    return library


def numbers(text):
    return [float(item) for item in text.replace(" ", "").split(",") if item]


class Table:
    """A lookup table with its variables, from the template or its own indexes."""

    def __init__(self, group, templates):
        template = templates.get(group.name())
        if group.name() == "scalar":
            self.variables, self.indexes = [], []
        elif template is None:
            raise ViewError(f"table {group.kind} names no known template '{group.name()}'")
        else:
            self.variables = list(template["variables"])
            self.indexes = list(template["indexes"])
        for position in (0, 1):
            own = group.value(f"index_{position + 1}")
            if own:
                self.indexes[position] = numbers(own[0])
        rows = [numbers(row) for row in group.value("values", [])]
        if not rows:
            raise ViewError(f"table {group.kind} has no values")
        self.rows = rows
        if len(self.variables) == 2:
            if len(rows) != len(self.indexes[0]) or any(len(row) != len(self.indexes[1]) for row in rows):
                raise ViewError(f"table {group.kind} does not fit its indexes")
        elif len(self.variables) == 1:
            if len(rows) != 1 or len(rows[0]) != len(self.indexes[0]):
                raise ViewError(f"table {group.kind} does not fit its index")
        elif len(rows) != 1 or len(rows[0]) != 1:
            raise ViewError(f"scalar table {group.kind} holds more than one value")

    def index_of(self, variable):
        return self.indexes[self.variables.index(variable)] if variable in self.variables else None

    def at(self, point):
        """Value at exact index values, point being {variable: value}."""
        positions = []
        for variable, index in zip(self.variables, self.indexes):
            found = [number for number, value in enumerate(index) if same(value, point[variable])]
            if not found:
                raise ViewError(f"{point[variable]} is not an index value of {variable}")
            positions.append(found[0])
        if len(positions) == 2:
            return self.rows[positions[0]][positions[1]]
        if len(positions) == 1:
            return self.rows[0][positions[0]]
        return self.rows[0][0]

    def lookup(self, point):
        """Value interpolated between the index values, as a timer reads the table."""
        def bracket(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            upper = 1
            while upper < len(index) - 1 and index[upper] < value:
                upper += 1
            lower = upper - 1
            return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            low, high, share = bracket(self.indexes[0], point[self.variables[0]])
            row = self.rows[0]
            return row[low] + share * (row[high] - row[low])
        low1, high1, share1 = bracket(self.indexes[0], point[self.variables[0]])
        low2, high2, share2 = bracket(self.indexes[1], point[self.variables[1]])
        rows = self.rows
        first = rows[low1][low2] + share2 * (rows[low1][high2] - rows[low1][low2])
        second = rows[high1][low2] + share2 * (rows[high1][high2] - rows[high1][low2])
        return first + share1 * (second - first)


def same(first, second):
    return abs(first - second) <= 1e-6 * max(1.0, abs(first), abs(second))


class LibertyView:
    """Pins and sampled arcs of the one cell in a Liberty view."""

    def __init__(self, path):
        self.path = path
        library = parse_liberty(path)
        self.library = library.name()
        self.voltage = float(library.value("nom_voltage", "nan"))
        self.temperature = float(library.value("nom_temperature", "nan"))
        templates = {}
        for template in library.children("lu_table_template"):
            variables = [template.value(f"variable_{n}") for n in (1, 2, 3) if template.value(f"variable_{n}")]
            indexes = [numbers(template.value(f"index_{n}")[0]) for n in range(1, len(variables) + 1)]
            templates[template.name()] = {"variables": variables, "indexes": indexes}
        types = {}
        for bus_type in library.children("type"):
            types[bus_type.name()] = tuple(int(bus_type.value(key)) for key in ("bit_width", "bit_from", "bit_to"))
        cells = library.children("cell")
        if len(cells) != 1:
            raise ViewError(f"{len(cells)} cells, expected one")
        cell = cells[0]
        self.cell = cell.name()
        self.supplies = {pin.name(): pin.value("pg_type") for pin in cell.children("pg_pin")}
        self.pins = {}
        self.buses = {}
        pins = list(cell.children("pin"))
        for bus in cell.children("bus"):
            kind = bus.value("bus_type")
            if kind not in types:
                raise ViewError(f"bus {bus.name()} has no type '{kind}'")
            self.buses[bus.name()] = types[kind]
            for pin in bus.children("pin"):
                if pin.value("direction") is None:
                    pin.attributes["direction"] = bus.value("direction")
                pins.append(pin)
        self.arcs = {}
        for pin in pins:
            name = pin.name()
            self.pins[name] = {
                "direction": pin.value("direction"),
                "clock": pin.value("clock") == "true",
                "capacitance": float(pin.value("capacitance", "0")),
            }
            for timing in pin.children("timing"):
                self.read_arc(name, timing, templates)

    def read_arc(self, pin, timing, templates):
        kind = timing.value("timing_type")
        tables = {group.kind: Table(group, templates) for group in timing.groups}
        if kind in ("setup_rising", "hold_rising"):
            for edge in ("rise", "fall"):
                if f"{edge}_constraint" in tables:
                    self.add_arc((kind.split("_")[0], pin, edge), tables[f"{edge}_constraint"])
        elif kind == "rising_edge":
            # The early times stand in the group with an sdf_cond, the late ones in the other.
            bound = "min" if timing.value("sdf_cond") is not None else "max"
            for edge in ("rise", "fall"):
                if f"cell_{edge}" not in tables:
                    raise ViewError(f"pin {pin}: rising_edge arc without cell_{edge}")
                self.add_arc((f"output_{bound}", pin, edge), tables[f"cell_{edge}"])
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            for edge in ("rise", "fall"):
                if f"cell_{edge}" not in tables:
                    raise ViewError(f"pin {pin}: {kind} without cell_{edge}")
                self.add_arc((f"clock_tree_{kind[:3]}", pin, edge), tables[f"cell_{edge}"])
        elif kind in ("min_pulse_width", "minimum_period", "combinational"):
            pass
        else:
            raise ViewError(f"pin {pin}: unknown timing_type {kind}")

    def add_arc(self, key, table):
        if key in self.arcs:
            raise ViewError(f"two arcs {' '.join(key)}")
        self.arcs[key] = table


def corner_conditions(corner):
    found = re.fullmatch(r"[a-z]+_(n?)(\d+)C_(\d)v(\d+)", corner)
    if not found:
        raise ViewError(f"corner name {corner} gives no temperature and voltage")
    temperature = float(found.group(2)) * (-1 if found.group(1) else 1)
    return temperature, float(f"{found.group(3)}.{found.group(4)}")


# LEF, GDS and netlist

def bus_of(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def read_lef(path):
    """Macro name, size and pins {name: {direction, use, rects [(layer, x0, y0, x1, y1)]}}."""
    macro, size, pins = None, None, {}
    pin, layer, skipping = None, None, False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if skipping:
                if words[:2] == ["END", macro]:
                    skipping = False
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    raise ViewError(f"{path}: more than one macro")
                macro = words[1]
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "rects": []}
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                try:
                    corners = [float(word) for word in words[1:5]]
                except ValueError:
                    raise ViewError(f"{path}:{number}: unparsed RECT")
                pins[pin]["rects"].append((layer, *corners))
            elif pin and words[:2] == ["END", pin]:
                pin, layer = None, None
            elif words[0] == "OBS":
                skipping = True
    if macro is None or size is None:
        raise ViewError(f"{path}: no MACRO with a SIZE")
    return macro, size, pins


def signal_pins(pins):
    return {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}


def read_gds(path):
    """Top cell name, boundary in um, pin regions and labels by LEF layer."""
    try:
        import klayout.db as kdb
    except ImportError:
        raise ViewError("no klayout Python module; run with the Python that has it (PYTHON_EXE)")
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ViewError(f"{path}: {len(tops)} top cells")
    top = tops[0]
    boundary_layer = layout.find_layer(*BOUNDARY)
    box = top.bbox()
    source = "bbox"
    if boundary_layer is not None and not top.shapes(boundary_layer).is_empty():
        box = kdb.Region(top.shapes(boundary_layer)).bbox()
        source = "prBoundary"
    regions, labels = {}, []
    for name, number in GDS_LAYERS.items():
        index = layout.find_layer(number, PIN_DATATYPE)
        regions[name] = kdb.Region(top.shapes(index)) if index is not None else kdb.Region()
        for datatype in (LABEL_DATATYPE, PIN_DATATYPE):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            for shape in top.shapes(index).each(kdb.Shapes.STexts):
                position = shape.text.trans.disp
                labels.append((shape.text.string, name, position.x, position.y))
    return {
        "name": top.name, "dbu": layout.dbu, "box": box, "source": source,
        "regions": regions, "labels": labels, "kdb": kdb,
    }


def read_netlist_ports(path, module):
    """{bit name: direction} of the module's ports."""
    with open(path) as stream:
        text = stream.read()
    start = re.search(rf"^\s*module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise ViewError(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end if end >= 0 else len(text)]
    ports = {}
    for found in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction = found.group(1)
        for name in found.group(4).split(","):
            name = name.strip()
            if found.group(2) is None:
                ports[name] = direction
            else:
                high, low = int(found.group(2)), int(found.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ViewError(f"{path}: module {module} declares no ports")
    return ports


# Checks

def check_lef(level, lef_path, gds_path, netlist_path, fail, say):
    macro, size, pins = read_lef(lef_path)
    say(f"{level}: LEF {lef_path}, {len(pins)} pins, {size[0]} x {size[1]} um")
    if macro != level:
        fail(f"{level} LEF: macro is {macro}")

    # Size against the GDS boundary
    gds = read_gds(gds_path)
    kdb, dbu = gds["kdb"], gds["dbu"]
    box = gds["box"]
    say(f"{level}: GDS {gds_path}, top cell {gds['name']}, {gds['source']} "
        f"{box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}, "
        f"{len(gds['labels'])} pin labels")
    if gds["name"] != macro:
        fail(f"{level}: GDS top cell {gds['name']} is not the LEF macro {macro}")
    if box.left != 0 or box.bottom != 0 or round(size[0] / dbu) != box.width() or round(size[1] / dbu) != box.height():
        fail(f"{level}: LEF SIZE {size[0]} BY {size[1]} against the GDS {gds['source']} "
             f"{box.width() * dbu:.3f} x {box.height() * dbu:.3f} at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f})")

    # Each pin's shapes and label in the GDS
    labels_by_name = {}
    for text, layer, x, y in gds["labels"]:
        labels_by_name.setdefault(text, []).append((layer, x, y))
    for name, pin in sorted(pins.items()):
        if not pin["rects"]:
            fail(f"{level} LEF pin {name}: no shapes")
            continue
        labelled = False
        for layer, x0, y0, x1, y1 in pin["rects"]:
            if layer not in GDS_LAYERS:
                fail(f"{level} LEF pin {name}: layer {layer} has no GDS number here")
                continue
            rect = kdb.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
            if not box.contains(rect.p1) or not box.contains(rect.p2):
                fail(f"{level} LEF pin {name}: {layer} ({x0} {y0} {x1} {y1}) is outside the macro")
            uncovered = kdb.Region(rect) - gds["regions"][layer]
            if not uncovered.is_empty():
                fail(f"{level} LEF pin {name}: {layer} ({x0} {y0} {x1} {y1}) has no GDS pin shape under it")
            for text, text_layer, x, y in gds["labels"]:
                if text_layer == layer and rect.contains(kdb.Point(x, y)):
                    if text == name:
                        labelled = True
                    else:
                        fail(f"{level} LEF pin {name}: {layer} ({x0} {y0} {x1} {y1}) holds the GDS label {text}")
        if not labelled:
            where = ", ".join(f"{layer} ({x * dbu:.3f}, {y * dbu:.3f})" for layer, x, y in labels_by_name.get(name, []))
            fail(f"{level} LEF pin {name}: no GDS label {name} inside its shapes"
                 + (f" (the label is at {where})" if where else " (no such label)"))
    for text in sorted(set(labels_by_name) - set(pins)):
        fail(f"{level}: GDS label {text} is no LEF pin")

    # Supplies
    for supply, use in SUPPLIES.items():
        if supply not in pins:
            fail(f"{level} LEF: no supply pin {supply}")
        elif pins[supply]["use"] != use:
            fail(f"{level} LEF pin {supply}: USE {pins[supply]['use']}, expected {use}")

    # Signal pins against the netlist's ports
    ports = read_netlist_ports(netlist_path, macro)
    signals = signal_pins(pins)
    say(f"{level}: netlist {netlist_path}, {len(ports)} port bits; LEF {len(signals)} signal pins")
    for name in sorted(set(signals) - set(ports)):
        fail(f"{level} LEF pin {name} is no port of the netlist")
    for name in sorted(set(ports) - set(signals)):
        fail(f"{level} netlist port {name} is no LEF pin")
    for name in sorted(set(ports) & set(signals)):
        if (signals[name]["direction"] or "").lower() != ports[name]:
            fail(f"{level} LEF pin {name}: DIRECTION {signals[name]['direction']}, netlist {ports[name]}")
    return pins


def check_pin_order(pins, order_path, fail, say):
    """The top's pins must lie on the edges and in the order of the pin order file."""
    with open(order_path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows or set(rows[0]) != {"edge", "index", "port", "bit"}:
        raise ViewError(f"{order_path}: no edge, index, port and bit columns")
    placed = {"south": [], "west": []}
    for row in rows:
        name = row["port"] + (f"[{row['bit']}]" if row["bit"] != "" else "")
        if row["edge"] not in placed:
            fail(f"pin order: {name} on unknown edge {row['edge']}")
            continue
        if name not in pins or not pins[name]["rects"]:
            fail(f"pin order: {name} is no gdr_top LEF pin")
            continue
        _, x0, y0, x1, y1 = pins[name]["rects"][0]
        on_edge = y0 == 0 if row["edge"] == "south" else x0 == 0
        if not on_edge:
            fail(f"pin order: {name} is not on the {row['edge']} edge ({x0} {y0} {x1} {y1})")
        along = (x0 + x1) / 2 if row["edge"] == "south" else (y0 + y1) / 2
        placed[row["edge"]].append((int(row["index"]), along, name))
    for edge, found in placed.items():
        found.sort()
        for (_, first, before), (_, second, after) in zip(found, found[1:]):
            if second <= first:
                fail(f"pin order: {after} does not follow {before} along the {edge} edge")
        say(f"gdr_top: {len(found)} pins on the {edge} edge in the order of {order_path}")
    listed = {row["port"] + (f"[{row['bit']}]" if row["bit"] != "" else "") for row in rows}
    for name in sorted(set(pins) - listed - set(SUPPLIES)):
        fail(f"pin order: gdr_top LEF pin {name} is not listed")


def check_liberty_pins(level, corner, view, signals, clocks, fail, say):
    say(f"{level} {corner}: Liberty {view.path}, library {view.library}, {len(view.pins)} pins, "
        f"{len(view.arcs)} arc tables")
    if view.cell != level:
        fail(f"{level} {corner} Liberty: cell is {view.cell}")
    if view.library != f"{level}_{corner}":
        fail(f"{level} {corner} Liberty: library is {view.library}")
    temperature, voltage = corner_conditions(corner)
    if not same(view.temperature, temperature) or not same(view.voltage, voltage):
        fail(f"{level} {corner} Liberty: nom_temperature {view.temperature} and nom_voltage {view.voltage}, "
             f"corner wants {temperature} and {voltage}")
    for supply, use in SUPPLIES.items():
        expected = f"primary_{use.lower()}"
        if view.supplies.get(supply) != expected:
            fail(f"{level} {corner} Liberty: pg_pin {supply} is {view.supplies.get(supply)}, expected {expected}")

    # Pins, directions and bus widths against the LEF
    for name in sorted(set(view.pins) - set(signals)):
        fail(f"{level} {corner} Liberty pin {name} is no LEF signal pin")
    for name in sorted(set(signals) - set(view.pins)):
        fail(f"{level} {corner} Liberty has no pin {name}")
    for name in sorted(set(view.pins) & set(signals)):
        if view.pins[name]["direction"] != (signals[name]["direction"] or "").lower():
            fail(f"{level} {corner} Liberty pin {name}: direction {view.pins[name]['direction']}, "
                 f"LEF {signals[name]['direction']}")
    lef_buses = {}
    for name in signals:
        base, bit = bus_of(name)
        if bit is not None:
            lef_buses.setdefault(base, []).append(bit)
    for base in sorted(set(lef_buses) | set(view.buses)):
        if base not in view.buses:
            fail(f"{level} {corner} Liberty: LEF bus {base} is no Liberty bus")
            continue
        if base not in lef_buses:
            fail(f"{level} {corner} Liberty bus {base} is no LEF bus")
            continue
        width, first, last = view.buses[base]
        bits = sorted(lef_buses[base])
        if width != len(bits) or sorted((first, last)) != [bits[0], bits[-1]]:
            fail(f"{level} {corner} Liberty bus {base}[{first}:{last}] of width {width}, "
                 f"LEF {base}[{bits[-1]}:{bits[0]}] of {len(bits)} pins")

    # Clocks
    marked = sorted(name for name, pin in view.pins.items() if pin["clock"])
    if marked != sorted(clocks):
        fail(f"{level} {corner} Liberty: clock pins {' '.join(marked) or 'none'}, expected {' '.join(clocks)}")


def nearest_common(indexes, target, what):
    common = list(indexes[0])
    for index in indexes[1:]:
        common = [value for value in common if any(same(value, other) for other in index)]
    if not common:
        raise ViewError(f"the tables share no {what} index value")
    return min(common, key=lambda value: abs(value - target))


def comparison_point(view):
    """Clock slew, data slew and each output's load at a shared index of the tables."""
    clock_indexes, data_indexes, loads = [], [], {}
    for (kind, pin, edge), table in view.arcs.items():
        if kind in ("setup", "hold"):
            clock_indexes.append(table.index_of("related_pin_transition"))
            data_indexes.append(table.index_of("constrained_pin_transition"))
        else:
            clock_indexes.append(table.index_of("input_net_transition"))
            if kind.startswith("output"):
                loads.setdefault((pin, edge), []).append(table.index_of("total_output_net_capacitance"))
    if any(index is None for index in clock_indexes + data_indexes) or any(
            index is None for indexes in loads.values() for index in indexes):
        raise ViewError("a sampled table lacks the slew or load variable")
    point = {
        "clock_slew": nearest_common(clock_indexes, CLOCK_SLEW_NS, "clock slew"),
        "data_slew": nearest_common(data_indexes, DATA_SLEW_NS, "data slew"),
        "loads": {},
    }
    for (pin, edge), indexes in loads.items():
        # The load index counts the pin's own capacitance, so the port gets the index less that.
        capacitance = view.pins[pin]["capacitance"]
        usable = [[value for value in index if value >= capacitance] for index in indexes]
        total = nearest_common(usable, PORT_LOAD_PF + capacitance, f"{pin} {edge} load")
        point["loads"][(pin, edge)] = (total, max(0.0, total - capacitance))
    return point


def table_point(kind, pin, edge, point):
    if kind in ("setup", "hold"):
        return {"related_pin_transition": point["clock_slew"], "constrained_pin_transition": point["data_slew"]}
    values = {"input_net_transition": point["clock_slew"]}
    if kind.startswith("output"):
        values["total_output_net_capacitance"] = point["loads"][(pin, edge)][0]
    return values


def run_session(level, corner, point, files, work, pnr):
    """The router's timing of a level at the point; {(kind, pin, edge): ns or None}."""
    os.makedirs(work, exist_ok=True)
    point_file = os.path.join(work, f"point_{level}_{corner}.txt")
    with open(point_file, "w") as stream:
        stream.write(f"clock_slew {point['clock_slew']}\n")
        stream.write(f"data_slew {point['data_slew']}\n")
        for (pin, edge), (_, load) in sorted(point["loads"].items()):
            stream.write(f"load {edge} {pin} {load:.7f}\n")
    out = os.path.join(work, f"timing_{level}_{corner}.txt")
    log = os.path.join(work, f"timing_{level}_{corner}.log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, VIEW_LEVEL=level, VIEW_CORNER=corner, VIEW_DB=files["db"],
                       VIEW_SDC=files["sdc"][corner], VIEW_SPEF=files["spef"][corner], VIEW_POINT=point_file,
                       VIEW_OUT=out, FLOW_ROOT=files["root"])
    command = shlex.split(pnr) + ["-log", log, "scripts/view_timing.tcl"]
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, timeout=900)
    except subprocess.TimeoutExpired:
        raise ViewError(f"the timing session of {level} at {corner} timed out, see {log}")
    if result.returncode != 0 or not os.path.isfile(out):
        raise ViewError(f"the timing session of {level} at {corner} stopped, see {log}")

    timing, period = {}, None

    def number(text):
        return None if text == "none" else float(text)

    with open(out) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "period" and len(words) == 2:
                period = float(words[1])
            elif words[0] == "corner" and len(words) == 2:
                if words[1] != corner:
                    raise ViewError(f"{out} is of corner {words[1]}")
            elif period is None:
                raise ViewError(f"{out} gives no period ahead of its ports")
            elif words[0] == "input" and len(words) == 5:
                setup, hold = number(words[3]), number(words[4])
                timing[("setup", words[1], words[2])] = None if setup is None else period - setup
                timing[("hold", words[1], words[2])] = None if hold is None else -hold
            elif words[0] == "output" and len(words) == 5:
                late, early = number(words[3]), number(words[4])
                timing[("output_max", words[1], words[2])] = None if late is None else period - late
                timing[("output_min", words[1], words[2])] = early
            elif words[0] == "clock_tree" and len(words) == 4:
                timing[("clock_tree_min", CLOCK, words[1])] = float(words[2])
                timing[("clock_tree_max", CLOCK, words[1])] = float(words[3])
            else:
                raise ViewError(f"{out}: unparsed line '{line.strip()}'")
    if period is None:
        raise ViewError(f"{out} gives no period")
    for edge in ("rise", "fall"):
        if ("clock_tree_min", CLOCK, edge) not in timing:
            raise ViewError(f"{out} gives no {edge} clock latency")
    return timing


def describe(kind, pin, edge):
    names = {"setup": "setup", "hold": "hold", "output_max": "clock to output, max",
             "output_min": "clock to output, min", "clock_tree_max": "max_clock_tree_path",
             "clock_tree_min": "min_clock_tree_path"}
    return f"{pin} {names[kind]} {edge}"


def compare_timing(level, corner, view, timing, point, fail, say, bound=()):
    say(f"{level} {corner}: compared at clock slew {point['clock_slew']} ns, data slew {point['data_slew']} ns, "
        f"output loads {min(total for total, _ in point['loads'].values()):.4f} to "
        f"{max(total for total, _ in point['loads'].values()):.4f} pF")
    compared, worst = 0, (0.0, "")
    for key in sorted(set(view.arcs) | set(timing)):
        kind, pin, edge = key
        table = view.arcs.get(key)
        measured = timing.get(key)
        if table is None and measured is None:
            continue
        if pin in bound:
            expected = "none" if table is None else f"{table.at(table_point(kind, pin, edge, point)):.4f} ns"
            found = "untimed" if measured is None else f"{measured:.4f} ns under its bound"
            say(f"{level} {corner}: {describe(*key)} is {expected} in the view and {found} in the layout, "
                f"not compared")
            continue
        if table is None:
            fail(f"{level} {corner}: {describe(*key)} is timed in the layout ({measured:.4f} ns) but has no arc")
            continue
        if key not in timing:
            fail(f"{level} {corner}: {describe(*key)} has an arc but the session has no such port")
            continue
        expected = table.at(table_point(kind, pin, edge, point))
        if measured is None:
            fail(f"{level} {corner}: {describe(*key)} is {expected:.4f} ns in the view, untimed in the layout")
            continue
        compared += 1
        difference = expected - measured
        allowed = max(TOLERANCE_NS, TOLERANCE_SHARE * abs(measured))
        if abs(difference) > abs(worst[0]):
            worst = (difference, describe(*key))
        if abs(difference) > allowed:
            fail(f"{level} {corner}: {describe(*key)} is {expected:.4f} ns in the view and {measured:.4f} ns "
                 f"in the layout ({difference * 1000:+.1f} ps, {allowed * 1000:.1f} ps allowed)")
    say(f"{level} {corner}: {compared} arc values against the layout, largest difference "
        f"{worst[0] * 1000:+.1f} ps ({worst[1] or 'none'})")


def compare_corners(level, slow, fast, point, fail, say):
    """Every arc of the fast view must be faster than the slow view's at the same point."""
    def delay(view, key):
        # A setup or hold value is a difference of data and clock delays, so it can grow at
        # the fast corner. Its data side, taken from the clock pin's edge, must shrink.
        kind, pin, edge = key
        value = view.arcs[key].lookup(table_point(kind, pin, edge, point))
        if kind == "setup":
            tree = view.arcs[("clock_tree_min", CLOCK, "rise")]
            return value + tree.lookup(table_point("clock_tree_min", CLOCK, "rise", point))
        if kind == "hold":
            tree = view.arcs[("clock_tree_max", CLOCK, "rise")]
            return tree.lookup(table_point("clock_tree_max", CLOCK, "rise", point)) - value
        return value

    checked = 0
    for key in sorted(slow.arcs):
        if key not in fast.arcs:
            fail(f"{level}: {describe(*key)} has an arc at {SLOW} and none at {FAST}")
            continue
        slow_value, fast_value = delay(slow, key), delay(fast, key)
        checked += 1
        if fast_value >= slow_value:
            measure = {"setup": " (setup plus min_clock_tree_path)",
                       "hold": " (max_clock_tree_path less hold)"}.get(key[0], "")
            fail(f"{level}: {describe(*key)} is {fast_value:.4f} ns at {FAST}, not faster than "
                 f"{slow_value:.4f} ns at {SLOW}{measure}")
    for key in sorted(set(fast.arcs) - set(slow.arcs)):
        fail(f"{level}: {describe(*key)} has an arc at {FAST} and none at {SLOW}")
    say(f"{level}: {checked} arcs of {FAST} against {SLOW}")


def check_sdc(level, view_sdc, shipped_sdc, fail):
    """The view's constraints must be the shipped ones without the port drivers."""
    if not os.path.isfile(view_sdc):
        fail(f"{level}: no {view_sdc}")
        return
    def lines(path, drop_drivers):
        with open(path) as stream:
            kept = [line.rstrip() for line in stream if line.strip()]
        if drop_drivers:
            kept = [line for line in kept if not re.match(r"\s*set_driving_cell\s", line)]
        return kept
    if lines(view_sdc, False) != lines(shipped_sdc, True):
        fail(f"{level}: {view_sdc} is not {shipped_sdc} without its set_driving_cell lines")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_signed_off(handoff, signoff_dir, top, chain, chain_build, fail, say):
    """The packaged layouts and partition views must be those that the sign-off runs passed."""
    packaged = {
        f"build/{top}/final.gds": "gds/gdr_top.gds",
        f"build/{chain_build}/final.gds": "gds/gdr_chain.gds",
        f"build/{chain_build}/views/gdr_chain.lef": "lef/gdr_chain.lef",
    }
    for corner in ALL_CORNERS:
        packaged[f"build/{chain_build}/views/gdr_chain_{corner}.lib"] = f"lib/gdr_chain_{corner}.lib"
    digests = {source: sha256(os.path.join(handoff, target)) for source, target in packaged.items()
               if os.path.isfile(os.path.join(handoff, target))}
    matched = set()
    for level in (chain, top):
        report = os.path.join(signoff_dir, level, "report.json")
        try:
            with open(report) as stream:
                data = json.load(stream)
        except (OSError, ValueError) as error:
            fail(f"{level}: no sign-off report ({error})")
            continue
        if data.get("verdict") != "PASS":
            fail(f"{level}: {report} gives {data.get('verdict')}, not PASS")
        inputs = data.get("inputs", {})
        for source, digest in digests.items():
            if source not in inputs:
                continue
            if inputs[source] == digest:
                matched.add(source)
            else:
                fail(f"{level}: {packaged[source]} is not the {source} that {report} read")
        say(f"{level}: {report}, SIGNOFF {data.get('verdict')}, read "
            + ", ".join(packaged[source] for source in sorted(digests) if inputs.get(source) == digests[source]))
    for source in sorted(set(packaged) - matched):
        fail(f"{packaged[source]} is not a file that a passing sign-off run read")


def corner_files(values, name):
    found = {}
    for item in values or []:
        if "=" not in item:
            raise SystemExit(f"check_views: --{name} takes CORNER=FILE, not {item}")
        corner, path = item.split("=", 1)
        found[corner] = path
    return found


def check_liberty_views(level, files, signals, clocks, bound, work, pnr, fail, say):
    """Each corner's Liberty against the LEF's pins, the view constraints and the routed timing."""
    views = {}
    for corner in CORNERS:
        say(f"== {level} Liberty, {corner}")
        try:
            views[corner] = LibertyView(files["lib"][corner])
        except (ViewError, OSError, ValueError) as error:
            fail(f"{level} {corner} Liberty {files['lib'][corner]}: {error}")
            continue
        view = views[corner]
        check_liberty_pins(level, corner, view, signals, clocks, fail, say)
        check_sdc(level, files["sdc"][corner], files["shipped_sdc"], fail)
        try:
            point = comparison_point(view)
            say(f"== {level} timing session, {corner}")
            timing = run_session(level, corner, point, files, work, pnr)
            compare_timing(level, corner, view, timing, point, fail, say, bound)
        except (ViewError, OSError, ValueError) as error:
            fail(f"{level} {corner} timing: {error}")

    if len(views) == len(CORNERS):
        say(f"== {level} Liberty, {FAST} against {SLOW}")
        try:
            point = comparison_point(views[SLOW])
            compare_corners(level, views[SLOW], views[FAST], point, fail, say)
        except (ViewError, ValueError, KeyError) as error:
            fail(f"{level} corners: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default="build/handoff", help="the hand-off folder to check")
    parser.add_argument("--chain-build", default="gdr_chain",
                        help="build folder of the partition: gdr_chain, or a later layout of it (gdr_chain_sp)")
    parser.add_argument("--chain-db", help="default: the final database in the partition's build folder")
    parser.add_argument("--chain-views",
                        help="where the partition's views were written, with each corner's constraints; "
                        "default: views in the partition's build folder")
    parser.add_argument("--chain-lef", help="default: the hand-off's")
    parser.add_argument("--chain-lib", action="append", metavar="CORNER=FILE", help="default: the hand-off's")
    parser.add_argument("--signoff", default="build/signoff", help="the whole sign-off runs' folders")
    parser.add_argument("--chain-signoff", default="gdr_chain",
                        help="the partition's sign-off name: gdr_chain, or a grade's (gdr_chain_100)")
    parser.add_argument("--top", default="gdr_top",
                        help="build folder and sign-off name of the top: gdr_top, or an ECO's (gdr_top_saturate)")
    parser.add_argument("--top-lib", action="append", metavar="CORNER=FILE", help="default: the hand-off's")
    parser.add_argument("--top-common-sdc", help="default: the copy beside the top's view constraints")
    parser.add_argument("--top-root", default=".",
                        help="the folder whose build/gdr_top is the top's build, as its views' sessions ran")
    parser.add_argument("--work", default="build/handoff_work/check_views")
    parser.add_argument("--report", default="build/handoff_work/check_views.txt")
    parser.add_argument("--pnr", default=os.environ.get("PNR", ""), help="the router's command line")
    args = parser.parse_args()
    chain_dir = os.path.join("build", args.chain_build)
    args.chain_db = args.chain_db or os.path.join(chain_dir, "final.odb")
    args.chain_views = args.chain_views or os.path.join(chain_dir, "views")

    lines, failures = [], []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    def fail(text):
        failures.append(text)
        say(f"FAIL {text}")

    handoff = args.handoff
    top_views = os.path.join("build", args.top, "views")
    libs = corner_files(args.chain_lib, "chain-lib")
    top_libs = corner_files(args.top_lib, "top-lib")
    chain = {
        "lef": args.chain_lef or os.path.join(handoff, "lef", "gdr_chain.lef"),
        "gds": os.path.join(handoff, "gds", "gdr_chain.gds"),
        "netlist": os.path.join(handoff, "netlist", "gdr_chain.v"),
        "lib": {corner: libs.get(corner, os.path.join(handoff, "lib", f"gdr_chain_{corner}.lib"))
                for corner in CORNERS},
        "spef": {corner: os.path.join(handoff, "spef", f"gdr_chain_{corner}.spef") for corner in CORNERS},
        "sdc": {corner: os.path.join(args.chain_views, f"gdr_chain_func_{corner}.sdc") for corner in CORNERS},
        "shipped_sdc": os.path.join(handoff, "sdc", "source", "gdr_chain_func.sdc"),
        "db": args.chain_db,
        "root": os.getcwd(),
    }
    top = {
        "lef": os.path.join(handoff, "lef", "gdr_top.lef"),
        "gds": os.path.join(handoff, "gds", "gdr_top.gds"),
        "netlist": os.path.join(handoff, "netlist", "gdr_top.v"),
        "lib": {corner: top_libs.get(corner, os.path.join(handoff, "lib", f"gdr_top_{corner}.lib"))
                for corner in CORNERS},
        "pin_order": os.path.join(handoff, "pin_order.csv"),
        "spef": {corner: os.path.join(handoff, "spef", f"gdr_top_{corner}.spef") for corner in CORNERS},
        "sdc": {corner: os.path.join(top_views, f"gdr_top_func_{corner}.sdc") for corner in CORNERS},
        "shipped_sdc": os.path.join(handoff, "sdc", "source", "gdr_top_func.sdc"),
        "common_sdc": args.top_common_sdc or os.path.join(top_views, "gdr_top_common.sdc"),
        "shipped_common_sdc": os.path.join(handoff, "sdc", "source", "gdr_top_common.sdc"),
        "db": os.path.join("build", args.top, "final.odb"),
        "root": os.path.abspath(args.top_root),
    }

    # Every input must be there
    needed = [chain["lef"], chain["gds"], chain["netlist"], chain["db"], chain["shipped_sdc"]]
    needed += list(chain["lib"].values()) + list(chain["spef"].values()) + list(chain["sdc"].values())
    needed += [top["lef"], top["gds"], top["netlist"], top["pin_order"], top["db"], top["shipped_sdc"]]
    needed += [top["shipped_common_sdc"]] + list(top["lib"].values()) + list(top["spef"].values())
    missing = [path for path in needed if not os.path.isfile(path)]
    for path in missing:
        fail(f"no {path}")
    if not args.pnr:
        fail("no router command (PNR)")
    if failures:
        finish(args.report, lines, failures)

    say("== sign-off runs")
    check_signed_off(handoff, args.signoff, args.top, args.chain_signoff, args.chain_build, fail, say)

    # Partition: LEF against GDS and netlist
    signals = {}
    try:
        say("== gdr_chain abstract")
        pins = check_lef("gdr_chain", chain["lef"], chain["gds"], chain["netlist"], fail, say)
        signals = signal_pins(pins)
    except (ViewError, OSError) as error:
        fail(f"gdr_chain abstract: {error}")

    # Partition: Liberty against the LEF and the routed timing
    check_liberty_views("gdr_chain", chain, signals, (CLOCK,), (), args.work, args.pnr, fail, say)

    # Top: LEF against GDS and netlist, and the Liberty's pins
    signals = {}
    try:
        say("== gdr_top abstract")
        pins = check_lef("gdr_top", top["lef"], top["gds"], top["netlist"], fail, say)
        signals = signal_pins(pins)
        check_pin_order(pins, top["pin_order"], fail, say)
    except (ViewError, OSError) as error:
        fail(f"gdr_top abstract: {error}")

    # Top: Liberty against the LEF and the routed timing
    # The mode's view constraints source the common part from their own folder, so
    # both copies must be the shipped files without the port drivers.
    check_sdc("gdr_top", top["common_sdc"], top["shipped_common_sdc"], fail)
    check_liberty_views("gdr_top", top, signals, TOP_CLOCKS, TOP_BOUND_INPUTS, args.work, args.pnr, fail, say)

    finish(args.report, lines, failures)


def finish(report, lines, failures):
    lines.append("check views: " + ("FAIL" if failures else "PASS"))
    print(lines[-1], flush=True)
    os.makedirs(os.path.dirname(report) or ".", exist_ok=True)
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
