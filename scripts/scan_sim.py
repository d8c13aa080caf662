#!/usr/bin/env python3
"""Scan shift and capture simulation of both levels"""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

CHAINS = 8
PARTITION_CHAINS = 2
# The event buffer's SRAM; a derivative names its own in SRAM_NAME
SRAM = os.environ.get("SRAM_NAME") or "sky130_sram_1kbyte_1rw1r_32x256_8"
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"__(inv|bufinv|clkinv|clkinvlp)_\d+$")
SCAN_FLOP = re.compile(r"__sdf\w+_\d+$")
LOCKUP = re.compile(r"__dlxtn_\d+$")
OUTPUT_PIN = re.compile(r"^(X|Y|Q|Q_N|GCLK|COUT|SUM|HI|LO)$")
MARGIN = 64
MASK_HEADING = "Flops to mask in capture"
MASK_COLUMNS = ["RTL register", "Flops", "Instance pattern", "Reason"]
LIBERTY = os.path.join("sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib")

# Inputs that the scan bench holds high, with every other input low
BENCH_HIGH = ("rst_n", "s_axi_aresetn", "out_ready", "test_mode")

# A partition loaded with stall_q high holds every stage's flags and keeps its clock gates
# shut, so a chain through it can capture exactly what was shifted in. Load these bits so
# that every partition takes its capture.
OPEN_CAPTURE = [("u_chain*/stall_q", 0)]


# Netlist reading

def identifier(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_expression(text):
    """Nets of a connection, most significant first: a net, a constant or a {concatenation}."""
    text = text.strip()
    if text.startswith("{"):
        parts, current, escaped = [], "", False
        for char in text[1:-1]:
            if escaped:
                current += char
                escaped = not char.isspace()
            elif char == "\\":
                current += char
                escaped = True
            elif char == ",":
                parts.append(current)
                current = ""
            else:
                current += char
        parts.append(current)
        return [identifier(part) for part in parts]
    return [identifier(text)]


def connections(body):
    """{pin: connection text} of one instance's port list."""
    pins = {}
    index = 0
    while True:
        start = body.find(".", index)
        if start < 0:
            return pins
        open_at = body.index("(", start)
        pin = body[start + 1:open_at].strip()
        depth, escaped, end = 0, False, open_at
        for end in range(open_at, len(body)):
            char = body[end]
            if escaped:
                escaped = not char.isspace()
            elif char == "\\":
                escaped = True
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
        pins[pin] = body[open_at + 1:end]
        index = end + 1


def read_netlist(path):
    """{module: {"ports": {name: width}, "buses": {name: (msb, lsb)}, "cells": [(master, name, {pin: [nets]})]}}"""
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = found.group(1), found.group(3)
        module = {"buses": {}, "cells": [], "assigns": [], "inputs": [], "outputs": []}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                names = [identifier(net) for net in declaration.group(5).split(",")]
                if declaration.group(2):
                    for net in names:
                        module["buses"][net] = (int(declaration.group(3)), int(declaration.group(4)))
                if declaration.group(1) == "output":
                    module["outputs"] += names
                elif declaration.group(1) == "input":
                    module["inputs"] += names
                continue
            assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                module["assigns"].append((split_expression(assign.group(1)), split_expression(assign.group(2))))
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise ValueError(f"{path}: unparsed statement in {name}: '{statement[:80]}'")
            pins = {pin: split_expression(value) for pin, value in connections(instance.group(3)).items()}
            module["cells"].append((instance.group(1), identifier(instance.group(2)), pins))
        modules[name] = module
    return modules


def expand(module, nets):
    """Bit nets of a connection, least significant last, with whole buses spread."""
    bits = []
    for net in nets:
        if net in module["buses"]:
            msb, lsb = module["buses"][net]
            step = -1 if msb >= lsb else 1
            bits += [f"{net}[{index}]" for index in range(msb, lsb + step, step)]
        else:
            bits.append(net)
    return bits


# Chain tracing

class Graph:
    def __init__(self, module):
        self.loads = {}
        self.pins = {}
        self.masters = {}
        alias = {}
        for left, right in module["assigns"]:
            for target, source in zip(expand(module, left), expand(module, right)):
                alias[target] = source
        self.alias = alias
        for master, name, pins in module["cells"]:
            self.masters[name] = master
            bits = {}
            for pin, nets in pins.items():
                nets = [self.resolve(net) for net in expand(module, nets)]
                if len(nets) == 1:
                    bits[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        bits[f"{pin}[{index}]"] = net
            self.pins[name] = bits
            for pin, net in bits.items():
                self.loads.setdefault(net, []).append((name, pin))
        self.outputs = {source: target for target, source in alias.items()}

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def next_stop(self, net, port_prefix):
        """Follow buffers and inverters from a net to the single scan input it feeds."""
        stops, seen, queue = [], set(), [(net, 0)]
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith(port_prefix + "[") or self.outputs.get(net, "").startswith(port_prefix + "["):
                stops.append(("port", net if net.startswith(port_prefix) else self.outputs[net], None, parity))
            for name, pin in self.loads.get(net, []):
                master = self.masters[name]
                if pin == "A" and BUFFER.search(master):
                    if "X" in self.pins[name]:
                        queue.append((self.pins[name]["X"], parity))
                elif pin == "A" and INVERTER.search(master):
                    if "Y" in self.pins[name]:
                        queue.append((self.pins[name]["Y"], parity ^ 1))
                elif pin == "SCD" and SCAN_FLOP.search(master):
                    stops.append(("flop", name, "Q", parity))
                elif pin == "D" and LOCKUP.search(master):
                    stops.append(("lockup", name, "Q", parity))
                elif master.startswith("gdr_chain") and pin.startswith("scan_in["):
                    stops.append(("partition", name, pin, parity))
        return stops


def trace(graph, start, port_prefix, partition_chains=None):
    """Flops, inversion, end port, path, flop names in shift order and each flop's inversion from the start."""
    flops, parity, net, path, names, parities = 0, 0, start, [], [], []
    while True:
        stops = graph.next_stop(net, port_prefix)
        if len(stops) != 1:
            where = path[-1] if path else start
            found = ", ".join(f"{kind} {name}" for kind, name, _, _ in stops) or "nothing"
            raise ValueError(f"the chain after {where} reaches {found}")
        kind, name, pin, step = stops[0]
        parity ^= step
        if kind == "port":
            return flops, parity, name, path, names, parities
        path.append(name)
        if kind in ("flop", "lockup"):
            if kind == "flop":
                flops += 1
                names.append(name)
                parities.append(parity)
            net = graph.pins[name].get("Q")
            if net is None:
                raise ValueError(f"{name} has no Q connection")
        else:
            index = int(pin[len("scan_in["):-1])
            inner_flops, inner_parity, inner_names, inner_parities = partition_chains[index]
            flops += inner_flops
            names += [f"{name}/{inner}" for inner in inner_names]
            parities += [parity ^ inner for inner in inner_parities]
            parity ^= inner_parity
            net = graph.pins[name].get(f"scan_out[{index}]")
            if net is None:
                raise ValueError(f"{name} has no scan_out[{index}] connection")
            path.append(f"{name}/scan_out[{index}]")


def stitched_chains(chain_netlist, top_netlist):
    chain_module = read_netlist(chain_netlist)["gdr_chain"]
    chain_graph = Graph(chain_module)
    inner = {}
    for index in range(PARTITION_CHAINS):
        flops, parity, port, _, names, parities = trace(chain_graph, f"scan_in[{index}]", "scan_out")
        if port != f"scan_out[{index}]":
            raise ValueError(f"gdr_chain scan_in[{index}] ends at {port}")
        inner[index] = (flops, parity, names, parities)
        print(f"scan_sim: gdr_chain chain {index}: {flops} flops{', inverted' if parity else ''}")

    top_module = read_netlist(top_netlist)["gdr_top"]
    top_graph = Graph(top_module)
    chains = {}
    for chain in range(CHAINS):
        try:
            flops, parity, port, path, names, parities = trace(top_graph, f"scan_in[{chain}]", "scan_out", inner)
            expected = f"u_chain{chain // 2}/scan_out[{chain % 2}]"
            if port != f"scan_out[{chain}]" or expected not in path:
                raise ValueError(f"it ends at {port} by way of {[step for step in path if '/scan_out' in step]}")
            chains[chain] = (flops, parity, names, parities)
            print(f"scan_sim: gdr_top chain {chain}: {flops} flops through {expected}{', inverted' if parity else ''}")
        except ValueError as error:
            chains[chain] = None
            print(f"scan_sim: gdr_top chain {chain}: not traced, {error}")
    flop_count = sum(1 for master in top_graph.masters.values() if SCAN_FLOP.search(master))
    flop_count += 4 * sum(1 for master in chain_graph.masters.values() if SCAN_FLOP.search(master))
    return chains, flop_count, (top_module, top_graph), (chain_module, chain_graph)


def chain_flops(chains):
    """(chain, position from scan_in, flop, inversion from scan_in) of every flop on a traced chain."""
    for chain, entry in chains.items():
        if entry:
            for position, (flop, inversion) in enumerate(zip(entry[2], entry[3])):
                yield chain, position, flop, inversion


# Flops that may capture an unknown value

def read_mask_table(path):
    """Rows of the mask table under its heading: (line, register, count, pattern)."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    underline = re.compile(r"~{%d,}" % len(MASK_HEADING))
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == MASK_HEADING and underline.fullmatch(lines[index + 1].strip()):
            start = index + 2
    if start is None:
        raise ValueError(f"no heading '{MASK_HEADING}' underlined with ~")
    borders = []
    for index in range(start, len(lines)):
        line = lines[index].rstrip()
        if index + 1 < len(lines) and line and re.fullmatch(r"([-=~^])\1+", lines[index + 1].strip()) \
                and not re.fullmatch(r"=+( +=+)+", line):
            break
        if re.fullmatch(r"=+( +=+)+", line):
            borders.append(index)
            if len(borders) == 3:
                break
    if len(borders) != 3:
        raise ValueError(f"no complete simple table under '{MASK_HEADING}'")
    spans = [found.span() for found in re.finditer(r"=+", lines[borders[0]])]
    if [found.span() for found in re.finditer(r"=+", lines[borders[1]])] != spans \
            or [found.span() for found in re.finditer(r"=+", lines[borders[2]])] != spans:
        raise ValueError(f"line {borders[1] + 1}: the table's borders differ")

    starts = [begin for begin, _ in spans]
    bounds = list(zip(starts, starts[1:] + [None]))

    def cells(number):
        line = lines[number - 1].rstrip()
        for (_, end), (next_start, _) in zip(spans, spans[1:]):
            if line[end:next_start].strip():
                raise ValueError(f"line {number}: text crosses a column boundary")
        return [line[begin:end].strip() for begin, end in bounds]

    header = [cells(number) for number in range(borders[0] + 2, borders[1] + 1) if lines[number - 1].strip()]
    if header != [MASK_COLUMNS]:
        raise ValueError(f"line {borders[0] + 2}: the columns are not {', '.join(MASK_COLUMNS)}")
    rows = []
    for number in range(borders[1] + 2, borders[2] + 1):
        if not lines[number - 1].strip():
            continue
        register, count, pattern, reason = cells(number)
        literal = re.fullmatch(r"``([^`\s]+)``", pattern)
        if not register or not reason or not re.fullmatch(r"\d[\d,]*", count) or not literal:
            raise ValueError(f"line {number}: unparsed row '{lines[number - 1].strip()[:80]}'")
        rows.append((number, register.strip("`"), int(count.replace(",", "")), literal.group(1)))
    if not rows:
        raise ValueError(f"the table under '{MASK_HEADING}' has no rows")
    return rows


def pattern_regex(pattern):
    """A flop pattern: * stands for any characters, everything else for itself."""
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


def base_name(flop):
    """The flop's instance path without the cell suffix that synthesis adds."""
    return re.sub(r"\$_\w+$", "", flop)


def observation(module, graph, masked, partition_outputs):
    """Cell pins by what observes them in capture: free, masked (only masked flops), sram (only SRAM inputs), none."""
    outputs = set()
    for port in module["outputs"]:
        outputs.update(graph.resolve(bit) for bit in expand(module, [port]))
    memo = {}

    def sinks(net):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        kinds = {"free"} if net in outputs else set()
        for name, pin in graph.loads.get(net, []):
            master = graph.masters[name]
            if SCAN_FLOP.search(master) or LOCKUP.search(master):
                if not OUTPUT_PIN.match(pin):
                    kinds.add("masked" if name in masked and pin in ("D", "CLK") else "free")
            elif master == SRAM:
                if not pin.startswith("dout"):
                    kinds.add("sram")
            elif master.startswith("gdr_chain"):
                if pin.split("[")[0] not in partition_outputs:
                    kinds.add("free")
            elif not OUTPUT_PIN.match(pin):
                for other, other_net in graph.pins[name].items():
                    if OUTPUT_PIN.match(other):
                        kinds |= sinks(other_net)
        memo[net] = frozenset(kinds)
        return memo[net]

    counts = dict.fromkeys(("free", "masked", "sram", "none"), 0)
    for name, pins in graph.pins.items():
        master = graph.masters[name]
        if master == SRAM or master.startswith("gdr_chain") or "__diode_" in master:
            continue
        sequential = SCAN_FLOP.search(master) or LOCKUP.search(master)
        driven = [net for pin, net in pins.items() if OUTPUT_PIN.match(pin)]
        for pin, net in pins.items():
            if OUTPUT_PIN.match(pin):
                kinds = sinks(net)
            elif sequential:
                kinds = {"masked" if name in masked and pin in ("D", "CLK") else "free"}
            else:
                kinds = set().union(*(sinks(out) for out in driven))
            counts[next((kind for kind in ("free", "masked", "sram") if kind in kinds), "none")] += 1
    return counts


# Capture prediction

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*"?([^";{}]*?)"?\s*;|(\})')


class Function:
    """A cell function of the library, evaluated over 0, 1 and None (unknown)."""

    def __init__(self, text):
        self.tokens = re.findall(r"\w+|[!'&*|+^()]", text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise ValueError(f"unparsed function '{text}'")
        self.pins, self.position = [], 0
        source = self.expression()
        if self.position != len(self.tokens):
            raise ValueError(f"unparsed function '{text}'")
        code = eval(f"lambda v: {source}")
        self.table = [code([(index >> bit) & 1 for bit in range(len(self.pins))]) & 1
                      for index in range(1 << len(self.pins))]

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def expression(self):
        terms = [self.product()]
        while self.peek() in ("|", "+", "^"):
            operator = "^" if self.take() == "^" else "|"
            terms.append(operator)
            terms.append(self.product())
        return "(" + " ".join(terms) + ")"

    def product(self):
        factors = [self.factor()]
        while self.peek() is not None and self.peek() not in ("|", "+", "^", ")"):
            if self.peek() in ("&", "*"):
                self.take()
            factors.append(self.factor())
        return "(" + " & ".join(factors) + ")"

    def factor(self):
        token = self.take() if self.peek() is not None else None
        if token == "!":
            value = f"({self.factor()} ^ 1)"
        elif token == "(":
            value = self.expression()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif token in ("0", "1"):
            value = token
        elif token and re.fullmatch(r"[A-Za-z_]\w*", token):
            if token not in self.pins:
                self.pins.append(token)
            value = f"v[{self.pins.index(token)}]"
        else:
            raise ValueError(f"unexpected '{token}'")
        while self.peek() == "'":
            self.take()
            value = f"({value} ^ 1)"
        return value

    def __call__(self, values):
        index, unknown = 0, []
        for bit, value in enumerate(values):
            if value is None:
                unknown.append(bit)
            elif value:
                index |= 1 << bit
        if not unknown:
            return self.table[index]
        results = set()
        for combination in range(1 << len(unknown)):
            extra = sum(1 << bit for place, bit in enumerate(unknown) if combination >> place & 1)
            results.add(self.table[index | extra])
            if len(results) == 2:
                return None
        return results.pop()


def read_library(path, masters):
    """{master: {"pins": {pin: attributes}, "ff": attributes, "latch": attributes, "cell": attributes}}"""
    with open(path) as stream:
        text = stream.read()
    starts = {found.group(1): found.end() for found in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)}
    library = {}
    for master in masters:
        if master not in starts:
            raise ValueError(f"{path} has no cell {master}")
        cell = {"pins": {}, "ff": None, "latch": None, "cell": {}}
        depth, group = 1, None
        for found in LIBERTY_TOKEN.finditer(text, starts[master]):
            if found.group(5):
                depth -= 1
                if depth == 1:
                    group = None
                if depth == 0:
                    break
            elif found.group(1):
                depth += 1
                if depth == 2:
                    kind, name = found.group(1), found.group(2).replace('"', "").strip()
                    group = {} if kind in ("pin", "ff", "latch") else None
                    if kind == "pin":
                        cell["pins"][name] = group
                    elif kind in ("ff", "latch"):
                        cell[kind] = group
            elif depth == 1:
                cell["cell"][found.group(3)] = found.group(4).strip()
            elif depth == 2 and group is not None:
                group[found.group(3)] = found.group(4).strip()
        library[master] = cell
    return library


def merge(first, second):
    return first if first == second else None


class Capture:
    """Both levels flattened, to give every flop's value after one capture edge."""

    def __init__(self, top, partition, library_path):
        top_module, top_graph = top
        _, chain_graph = partition
        cells = []
        for name, master in top_graph.masters.items():
            pins = top_graph.pins[name]
            if master.startswith("gdr_chain"):
                for inner, inner_master in chain_graph.masters.items():
                    inner_pins = {pin: pins[net] if net in pins else f"{name}/{net}"
                                  for pin, net in chain_graph.pins[inner].items()}
                    cells.append((f"{name}/{inner}", inner_master, inner_pins))
            else:
                cells.append((name, master, pins))
        self.inputs = [bit for port in top_module["inputs"] for bit in expand(top_module, [port])]
        library = read_library(library_path, sorted({master for _, master, _ in cells if master != SRAM}))
        self.functions = {}

        # Sort the cells into flops, memories and logic
        self.flops, self.memory_outputs, logic, driver = [], [], [], {}
        for name, master, pins in cells:
            if master == SRAM:
                self.memory_outputs += [net for pin, net in pins.items() if pin.startswith("dout")]
                continue
            cell = library[master]
            outputs = {pin: (pins[pin], attributes.get("function", "") in ("IQ_N", "!IQ"))
                       for pin, attributes in cell["pins"].items()
                       if attributes.get("direction") == "output" and pin in pins}
            if cell["ff"]:
                self.flops.append((name, self.flop_model(cell, pins), outputs))
            elif outputs:
                index = len(logic)
                logic.append((name, self.logic_model(master, cell, pins), outputs))
                for net, _ in outputs.values():
                    driver[net] = index
        self.order = self.sort(logic, driver)

    def bind(self, text, pins):
        if text not in self.functions:
            self.functions[text] = Function(text)
        function = self.functions[text]
        return (function, [pins.get(pin) for pin in function.pins])

    def flop_model(self, cell, pins):
        ff = cell["ff"]
        if "clocked_on" not in ff or "next_state" not in ff:
            raise ValueError(f"a flop of the library has no clock or next state: {ff}")
        model = {key: self.bind(ff[key], pins) for key in ("clocked_on", "next_state", "clear", "preset") if key in ff}
        model["scan_enable"] = pins.get("SCE")
        return model

    def logic_model(self, master, cell, pins):
        if "clock_gating_integrated_cell" in cell["cell"]:
            if not cell["cell"]["clock_gating_integrated_cell"].startswith("latch_posedge"):
                raise ValueError(f"{master}: unsupported clock gate")
            roles = {role: [pins.get(pin) for pin, attributes in cell["pins"].items() if attributes.get(role) == "true"]
                     for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin")}
            return ("gate", roles["clock_gate_clock_pin"][0],
                    roles["clock_gate_enable_pin"] + roles["clock_gate_test_pin"])
        if cell["latch"]:
            return ("latch", self.bind(cell["latch"]["enable"], pins), self.bind(cell["latch"]["data_in"], pins))
        functions = {}
        for pin, attributes in cell["pins"].items():
            if attributes.get("direction") == "output":
                if "function" not in attributes:
                    raise ValueError(f"{master}: output {pin} has no function in the library")
                functions[pin] = self.bind(attributes["function"], pins)
        return ("logic", functions)

    @staticmethod
    def sort(logic, driver):
        waiting, users = [], {}
        for index, (_, model, _) in enumerate(logic):
            if model[0] == "logic":
                nets = [net for _, inputs in model[1].values() for net in inputs]
            elif model[0] == "gate":
                nets = [model[1]] + model[2]
            else:
                nets = model[1][1] + model[2][1]
            sources = {driver[net] for net in nets if net in driver}
            waiting.append(len(sources))
            for source in sources:
                users.setdefault(source, []).append(index)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(logic[index])
            for user in users.get(index, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(logic):
            stuck = next(logic[index][0] for index, count in enumerate(waiting) if count)
            raise ValueError(f"a combinational loop runs through {stuck}")
        return order

    def settle(self, fixed, before=None):
        """Every net's value with the flops and ports fixed, the latches as they were in the phase before."""
        values = dict(fixed)

        def apply(bound):
            function, nets = bound
            return function([values.get(net) for net in nets])

        for name, model, outputs in self.order:
            if model[0] == "logic":
                for pin, (net, _) in outputs.items():
                    values[net] = apply(model[1][pin])
            elif model[0] == "gate":
                if before is None:
                    enable = 0
                    for net in model[2]:
                        value = values.get(net)
                        enable = 1 if value == 1 or enable == 1 else (None if value is None or enable is None else 0)
                    values[("enable", name)] = enable
                else:
                    enable = before[("enable", name)]
                clock = values.get(model[1])
                value = 0 if clock == 0 or enable == 0 else (1 if clock == 1 and enable == 1 else None)
                for net, _ in outputs.values():
                    values[net] = value
            else:
                enable, data = apply(model[1]), apply(model[2])
                held = before.get(("latch", name)) if before else None
                value = data if enable == 1 else held if enable == 0 else merge(data, held)
                values[("latch", name)] = value
                for net, inverted in outputs.values():
                    values[net] = value if value is None else value ^ inverted
        return values

    def predict(self, loaded, inputs):
        """{flop: (scan enable in capture, value after the edge)} from the loaded values and the inputs."""
        # Hold the read data unknown
        fixed = {net: None for net in self.memory_outputs}
        fixed.update({net: inputs.get(net, 0) for net in self.inputs})
        fixed.update({"1'b0": 0, "1'b1": 1})
        for name, _, outputs in self.flops:
            value = loaded.get(name)
            for net, inverted in outputs.values():
                fixed[net] = value if value is None else value ^ inverted
        # Settle the low phase before the edge, then the edge itself
        low = self.settle({**fixed, "clk": 0})
        high = self.settle({**fixed, "clk": 1}, low)

        # Take the edge at every flop whose clock rises
        result = {}
        for name, model, _ in self.flops:
            function, nets = model["clocked_on"]
            before, after = function([low.get(net) for net in nets]), function([high.get(net) for net in nets])
            state = loaded.get(name)
            function, nets = model["next_state"]
            taken = function([low.get(net) for net in nets])
            if before == 0 and after == 1:
                value = taken
            elif before == 1 or after == 0:
                value = state
            else:
                value = merge(taken, state)
            for key, forced in (("clear", 0), ("preset", 1)):
                if key in model:
                    function, nets = model[key]
                    active = function([low.get(net) for net in nets])
                    value = forced if active == 1 else value if active == 0 else merge(value, forced)
            result[name] = (low.get(model["scan_enable"]), value)
        return result


# Stimulus and trace

def delay_of(inputs, outputs):
    """Smallest shift delay at which the outputs repeat the inputs, plain or inverted, or None."""
    for delay in range(0, len(inputs) - MARGIN):
        sent, seen = inputs[:len(inputs) - delay], outputs[delay:len(inputs)]
        if seen == sent:
            return delay, 0
        if seen == sent.translate(str.maketrans("01", "10")):
            return delay, 1
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chain-netlist", default="build/checks/inputs/gdr_chain/netlist.v")
    parser.add_argument("--top-netlist", default="build/checks/inputs/gdr_top/netlist.v")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--sim", default=os.environ.get("SIM_GATES", ""), help="the simulator's command line")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--doc", default="doc/integration.rst", help="the document that holds the mask table")
    parser.add_argument("--bench", default="tests/scan/scan_tb.sv", help="the testbench")
    parser.add_argument("--unforced", action="store_true", help="leave the bits that open the capture to the seed")
    args = parser.parse_args()
    if not args.sim:
        sys.exit("scan_sim: FAIL no simulator command (SIM_GATES)")
    os.makedirs(args.work, exist_ok=True)
    failures = []

    # Stitched lengths, from the netlists themselves
    try:
        chains, flop_count, top, partition = stitched_chains(args.chain_netlist, args.top_netlist)
    except (OSError, ValueError) as error:
        sys.exit(f"scan_sim: FAIL reading the netlists: {error}")
    traced = [entry[0] for entry in chains.values() if entry]
    longest = max(traced) if traced else flop_count
    for chain, entry in chains.items():
        if entry is None:
            failures.append(f"chain {chain} could not be traced in the netlist")
    if len(traced) == CHAINS and sum(traced) != flop_count:
        failures.append(f"the chains hold {sum(traced)} flops of {flop_count}")

    # Match the mask table against every scan flop of both levels
    top_module, top_graph = top
    chain_module, chain_graph = partition
    instances = sorted(name for name, master in top_graph.masters.items() if master.startswith("gdr_chain"))
    inner_flops = [name for name, master in chain_graph.masters.items() if SCAN_FLOP.search(master)]
    all_flops = [name for name, master in top_graph.masters.items() if SCAN_FLOP.search(master)]
    all_flops += [f"{instance}/{name}" for instance in instances for name in inner_flops]
    masked, rows = {}, []
    try:
        rows = read_mask_table(args.doc)
    except (OSError, ValueError) as error:
        failures.append(f"the mask table in {args.doc}: {error}")
    for number, register, count, pattern in rows:
        regex = pattern_regex(pattern)
        matched = [flop for flop in all_flops if regex.fullmatch(base_name(flop))]
        if not matched:
            failures.append(f"mask row {register} (line {number}): {pattern} matches no flop")
        elif len(matched) != count:
            failures.append(f"mask row {register} (line {number}): {pattern} matches {len(matched)} flops, "
                            f"the table gives {count}")
        for flop in matched:
            masked.setdefault(flop, (number, register))

    # Estimate the fault sites that only the masked flops observe
    chain_outputs = set(chain_module["outputs"])
    sites = observation(top_module, top_graph, {flop for flop in masked if "/" not in flop}, chain_outputs)
    partition_sites = {}
    for instance in instances:
        inner_masked = frozenset(flop.split("/", 1)[1] for flop in masked if flop.startswith(instance + "/"))
        if inner_masked not in partition_sites:
            partition_sites[inner_masked] = observation(chain_module, chain_graph, inner_masked, set())
        for kind, count in partition_sites[inner_masked].items():
            sites[kind] += count

    # Flush a random stream, capture once, then unload under a second stream
    rng = random.Random(args.seed)
    load = 2 * (longest + MARGIN)
    unload = longest + 2 * MARGIN
    streams = [[rng.randint(0, 1) for _ in range(load + 1 + unload)] for _ in range(CHAINS)]

    # Load the bits that open the capture
    if args.unforced:
        print("scan_sim: the bits that open the capture are left to the seed")
    for pattern, value in [] if args.unforced else OPEN_CAPTURE:
        regex, placed = pattern_regex(pattern), []
        for chain, position, flop, inversion in chain_flops(chains):
            if regex.fullmatch(base_name(flop)):
                streams[chain][load - 1 - position] = value ^ inversion
                placed.append(f"chain {chain} position {position}")
        print(f"scan_sim: {pattern} loaded with {value} at {', '.join(placed) or 'no flop'}")
        if not placed:
            failures.append(f"{pattern} matches no flop, so the capture may stay shut")

    # Predict the capture from the netlists
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
    loaded = {flop: streams[chain][load - 1 - position] ^ inversion
              for chain, position, flop, inversion in chain_flops(chains)}
    held = {f"scan_in[{chain}]": streams[chain][load] for chain in range(CHAINS)}
    held.update(dict.fromkeys(BENCH_HIGH, 1))
    try:
        predicted = Capture(top, partition, os.path.join(kit, LIBERTY)).predict(loaded, held)
    except (OSError, ValueError) as error:
        sys.exit(f"scan_sim: FAIL predicting the capture: {error}")
    shifting = sorted(flop for flop, (scan_enable, _) in predicted.items() if scan_enable != 0)
    print(f"scan_sim: predicted {len(predicted)} flops, {len(shifting)} of them still shifting in capture")
    if shifting:
        failures.append(f"{len(shifting)} scan flops stay in shift in capture, first {shifting[0]}")

    enable = [1] * load + [0] + [1] * unload
    cycles = len(enable)
    stimulus = os.path.join(args.work, "stimulus.txt")
    with open(stimulus, "w") as stream:
        for cycle in range(cycles):
            bits = "".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS)))
            stream.write(f"{enable[cycle]}{bits}\n")

    # Simulate with the kit's cell models and a quiet copy of the SRAM model
    sram_model = os.path.join(args.work, f"{SRAM}.v")
    with open(os.path.join(kit, "sky130_sram_macros", "verilog", f"{SRAM}.v")) as source:
        text = re.sub(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", source.read())
    with open(sram_model, "w") as target:
        target.write("`timescale 1ns / 1ps\n" + text)
    files = [os.path.join(kit, "sky130_fd_sc_hd", "verilog", "primitives.v"),
             os.path.join(kit, "sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v"),
             sram_model, args.chain_netlist, args.top_netlist, args.bench]
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    trace_file = os.path.join(args.work, "trace.txt")
    if os.path.exists(trace_file):
        os.remove(trace_file)
    command = shlex.split(args.sim) + ["-f", file_list, "--top", "scan_tb", "--seed", str(args.seed),
                                       f"+stimulus={stimulus}", f"+trace={trace_file}", f"+cycles={cycles}"]
    log = os.path.join(args.work, "sim.log")
    print(f"scan_sim: simulating {cycles} shift cycles, log in {log}")
    started = time.time()
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    print(f"scan_sim: the simulation took {time.time() - started:.0f} s")
    if status != 0 or not os.path.isfile(trace_file):
        sys.exit(f"scan_sim: FAIL the simulation stopped (exit {status}), see {log}")
    with open(trace_file) as stream:
        lines = [line.strip() for line in stream]
    if len(lines) != cycles:
        sys.exit(f"scan_sim: FAIL {trace_file} has {len(lines)} lines of {cycles}")
    outputs = {chain: "".join(line[CHAINS - 1 - chain] for line in lines) for chain in range(CHAINS)}

    # Judge each chain: flush, capture and the stream behind it
    print(f"scan_sim: {'chain':5} {'stitched':>8} {'measured':>8} {'changed':>7} {'expected':>8} {'differ':>7} "
          f"{'unknown':>7}")
    unknowns = []
    for chain in range(CHAINS):
        sent = "".join(map(str, streams[chain]))
        found = delay_of(sent[:load], outputs[chain][:load])
        stitched = chains[chain][0] if chains[chain] else None
        if found is None:
            failures.append(f"chain {chain}: the flushed stream never arrived at scan_out[{chain}]")
            print(f"scan_sim: {chain:5} {str(stitched):>8} {'none':>8}")
            continue
        length, parity = found
        if length != stitched:
            failures.append(f"chain {chain}: measured {length} flops, stitched {stitched}")
        elif parity != chains[chain][1]:
            failures.append(f"chain {chain}: measured {'inverted' if parity else 'plain'}, stitched the other way")
        flip = str.maketrans("01", "10") if parity else str.maketrans("", "")
        before = sent[load - length:load].translate(flip)
        captured = outputs[chain][load + 1:load + 1 + length]
        changed = sum(1 for old, new in zip(before, captured) if new in "01" and old != new)
        unknown = sum(1 for new in captured if new not in "01")
        after = outputs[chain][load + 1 + length:]
        behind = sent[load + 1:load + 1 + len(after)].translate(flip)

        # Compare every flop with its predicted value, where the prediction is known
        expected, differ, examples = 0, 0, []
        compared = length == stitched and parity == chains[chain][1]
        if compared:
            names, parities = chains[chain][2:]
            for index, new in enumerate(captured):
                position = length - 1 - index
                flop = names[position]
                value = predicted[flop][1]
                if value is None:
                    continue
                expected += value != loaded[flop]
                if new != str(value ^ parity ^ parities[position]):
                    differ += 1
                    examples.append(f"scan_sim: differ chain {chain} position {position} {flop}, loaded "
                                    f"{loaded[flop]}, expected {value}, captured {new}")
        print(f"scan_sim: {chain:5} {str(stitched):>8} {length:8d} {changed:7d} {expected:8d} {differ:7d} "
              f"{unknown:7d}")
        for line in examples[:3]:
            print(line)
        if unknown and length != stitched:
            failures.append(f"chain {chain}: {unknown} unknown captures not named, since the length differs")
        elif unknown:
            names = chains[chain][2]
            unknowns += [(chain, length - 1 - index, names[length - 1 - index])
                         for index, new in enumerate(captured) if new not in "01"]
        if after != behind:
            failures.append(f"chain {chain}: the stream behind the capture did not follow it after {length} cycles")
        if differ:
            failures.append(f"chain {chain}: {differ} flops captured other than the netlists give")
        elif compared and expected == 0 and all(chains.values()):
            failures.append(f"chain {chain}: the pattern changes no flop of the chain in capture, so the capture "
                            f"goes unseen")

    # Name every flop that captured an unknown value
    print(f"scan_sim: {len(unknowns)} flops captured an unknown value, position 0 next to scan_in")
    for chain, position, flop in sorted(unknowns):
        row = masked.get(flop)
        print(f"scan_sim: unknown chain {chain} position {position} {flop}" + (f", masked as {row[1]}" if row else ""))
        if row is None:
            failures.append(f"chain {chain} position {position}: {flop} captured an unknown value "
                            f"and is not in the mask table")
    for number, register, _, pattern in rows:
        matched = sum(1 for row in masked.values() if row[0] == number)
        caught = sum(1 for _, _, flop in unknowns if masked.get(flop, (None,))[0] == number)
        print(f"scan_sim: mask {register}: {matched} flops match {pattern}, {caught} captured an unknown value")
    total = sum(sites.values())
    print(f"scan_sim: cell pins {total}, observed in capture only by masked flops {sites['masked']} "
          f"({100 * sites['masked'] / total:.1f}%), only by SRAM inputs {sites['sram']} "
          f"({100 * sites['sram'] / total:.1f}%), by nothing {sites['none']}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("scan sim: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
