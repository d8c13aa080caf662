#!/usr/bin/env python3
"""Flat clock report"""

import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
import textwrap

from flat_inputs import LEVELS, sha256, statement

MODES = ("func", "shift", "capture")
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
PARTITIONS = ("u_chain0", "u_chain1", "u_chain2", "u_chain3")
# The event buffer's SRAM; a derivative names its own in SRAM_NAME
SRAM = os.environ.get("SRAM_NAME") or "sky130_sram_1kbyte_1rw1r_32x256_8"
GROUPS = ("top flops", "reg_clk flops", "SRAM clk0", "SRAM clk1") + tuple(f"{name} flops" for name in PARTITIONS)
ENDS = ("latest", "earliest")
CORE_CLOCKS = {"core_clk", "reg_clk"}
MAX_INSERTION_NS = 6.0
MAX_SKEW_NS = 0.7
# The design's max transition in the top's constraints, which sets no other limit on the clock pins
MAX_CLOCK_SLEW_NS = 0.75
# The sentence that introduces each level's parasitics in the documents
SOURCE_INTRO = "The timing reads each level's parasitics from this source:"

# Clock roles from the cell sessions, and the stage each one is reported as
STAGES = {"root": "root", "trunk": "trunk", "padding": "padding", "tap": "tap", "tree": "leaf tree",
          "gate": "clock gate", "branch": "register clock branch"}
STAGE_ORDER = ("source latency", "root", "trunk", "padding", "tap", "leaf tree", "clock gate",
               "register clock branch", "partition pin", "partition tree")

# Lines of a path report with the fields input_pin, net, fanout, capacitance and slew
NUMBER = r"(-?\d+\.\d+)"
HEADING = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
RULE = re.compile(r"^-+$")
CLOCK_EDGE = re.compile(rf"^\s+{NUMBER}\s+{NUMBER}\s+clock (\S+) \(rise edge\)$")
SOURCE_LATENCY = re.compile(rf"^\s+{NUMBER}\s+{NUMBER}\s+clock source latency$")
DRIVER = re.compile(rf"^\s*(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER} ([\^v]) (\S+) \((\S+)\)$")
LOAD = re.compile(rf"^\s+{NUMBER}\s+{NUMBER}\s+{NUMBER} ([\^v]) (\S+) \((\S+)\)$")
NET = re.compile(r"^\s+(\S+) \(net\)$")
SPARE_FLOP = re.compile(r"^(u_chain\d+/)?spare_\d+_flop_\d+/CLK$")
# Pins behind a spare clock gate: its output, its leaf buffers and its flops
SPARE_CLOCK_PIN = re.compile(r"^(u_chain\d+/)?spare_(\d+_flop_\d+/CLK|clock_\d+/GCLK|clock_\d+_\w+/[AX])$")

# Columns of a session's clock_slews.tsv, and the kinds of pin on the clock network
SLEW_COLUMNS = ["pin", "cell", "kind", "clocks", "edge", "slew_ns"]
SLEW_KINDS = ("port", "buffer", "inverter", "delay", "gate", "flop", "latch", "macro", "other")


def read_arrivals(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path}: no clock sinks")
    for row in rows:
        if None in row.values() or len(row) != 5:
            raise ValueError(f"{path}: unparsed line for {row.get('pin')}")
    return rows


def read_slews(path):
    """[(pin, slew)] of a session's clock network, the slew None where the pin carries no clock."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines:
        raise ValueError(f"{path} is empty")
    if lines[0].split("\t") != SLEW_COLUMNS:
        raise ValueError(f"{path}: line 1: unparsed heading")
    pins = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(SLEW_COLUMNS) or fields[2] not in SLEW_KINDS:
            raise ValueError(f"{path}: line {number}: unparsed line")
        pin, _, _, clocks, edge, slew = fields
        if (clocks, edge, slew) == ("-", "-", "-"):
            pins.append((pin, None))
            continue
        try:
            value = float(slew)
        except ValueError:
            value = math.nan
        if clocks == "-" or edge not in ("rise", "fall") or not math.isfinite(value) or value < 0:
            raise ValueError(f"{path}: line {number}: unparsed line")
        pins.append((pin, value))
    if not pins:
        raise ValueError(f"{path}: no clock-network pins")
    return pins


def judge_slews(path, sinks, where, failures):
    """(pins, worst pin, its slew, pins left out) of one session, with a failure for each fault."""
    try:
        pins = read_slews(path)
    except OSError as error:
        failures.append(f"{where}: clock slews can't be read: {error.strerror} ({path})")
        return None
    except ValueError as error:
        failures.append(f"{where}: {error}")
        return None

    # Every sink of the session must be on the walked network
    walked = {pin for pin, _ in pins}
    missed = [pin for pin in sinks if pin not in walked]
    if missed:
        failures.append(f"{where}: {len(missed)} clock sinks are not on the walked clock network, first {missed[0]}")
    unclocked = [pin for pin, slew in pins if slew is None]
    strays = [pin for pin in unclocked if not SPARE_CLOCK_PIN.match(pin)]
    if strays:
        failures.append(f"{where}: {len(strays)} clock-network pins carry no clock, first {strays[0]}")
    clocked = [(slew, pin) for pin, slew in pins if slew is not None]
    if not clocked:
        failures.append(f"{where}: no clock-network pin carries a clock in {path}")
        return None
    slew, pin = max(clocked)
    over = sum(value > MAX_CLOCK_SLEW_NS for value, _ in clocked)
    if over:
        failures.append(f"{where}: clock-path slew {slew:.3f} ns at {pin} over {MAX_CLOCK_SLEW_NS} ns "
                        f"({over} pin{'' if over == 1 else 's'} over)")
    return len(clocked), pin, slew, len(unclocked)


def slew_rows(slews, mark=""):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) in slews:
                pins, pin, slew, _ = slews[mode, corner]
                rows.append([mode, corner, pins, f"{mark}{pin}{mark}", f"{slew:.3f}", MAX_CLOCK_SLEW_NS])
            else:
                rows.append([mode, corner, "-", "-", "-", MAX_CLOCK_SLEW_NS])
    return rows


def group_of(row, register_pins):
    pin = row["pin"]
    if row["cell"] == SRAM:
        return "SRAM " + pin.rsplit("/", 1)[1]
    for partition in PARTITIONS:
        if pin.startswith(partition + "/"):
            return f"{partition} flops"
    if pin in register_pins:
        return "reg_clk flops"
    return "top flops"


def table(rows, headings):
    widths = [max(len(str(row[index])) for row in rows + [headings]) for index in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def plain(name):
    return name.replace("\\", "")


def read_cells(folder, level):
    """Clock cells of a level {instance: row} and routed clock wires {net: {layer: um}}."""
    cells = {}
    with open(os.path.join(folder, level, "instances.tsv"), newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if None in row.values() or len(row) != 14:
                raise ValueError(f"{level} instances.tsv: unparsed line for {row.get('instance')}")
            if row["clock_role"] != "-":
                cells[plain(row["instance"])] = row
    if not cells:
        raise ValueError(f"{level} instances.tsv: no clock cells")
    wires = {}
    with open(os.path.join(folder, level, "clock_wires.tsv"), newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if None in row.values() or len(row) != 4:
                raise ValueError(f"{level} clock_wires.tsv: unparsed line for {row.get('net')}")
            layers = wires.setdefault(plain(row["net"]), {})
            if row["layer"] != "-":
                layers[row["layer"]] = layers.get(row["layer"], 0.0) + float(row["length_um"])
    return cells, wires


def parse_report(lines, where):
    """Rows of one path report: clock, latency, driver (output pin or port), load (input pin), net."""
    if len(lines) < 3 or not HEADING.match(lines[0]) or not RULE.match(lines[1]):
        raise ValueError(f"{where}: no path report")
    rows = []
    for line in lines[2:]:
        if not line.strip():
            continue
        if found := CLOCK_EDGE.match(line):
            rows.append({"kind": "clock", "delay": float(found[1]), "time": float(found[2]), "pin": found[3]})
        elif found := SOURCE_LATENCY.match(line):
            rows.append({"kind": "latency", "delay": float(found[1]), "time": float(found[2])})
        elif found := DRIVER.match(line):
            rows.append({"kind": "driver", "fanout": int(found[1]), "cap": float(found[2]), "slew": float(found[3]),
                         "delay": float(found[4]), "time": float(found[5]), "edge": found[6], "pin": found[7],
                         "master": found[8]})
        elif found := LOAD.match(line):
            rows.append({"kind": "load", "slew": float(found[1]), "delay": float(found[2]), "time": float(found[3]),
                         "edge": found[4], "pin": found[5], "master": found[6]})
        elif found := NET.match(line):
            rows.append({"kind": "net", "pin": found[1]})
        else:
            raise ValueError(f"{where}: unparsed line '{line.strip()}'")
    if not rows or rows[-1]["kind"] != "load":
        raise ValueError(f"{where}: the path does not end at a pin")
    return rows


def read_paths(path):
    """{(group, end): (pin, arrival, rows)} from a session's clock_paths.rpt."""
    blocks = []
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("clock path\t"):
                blocks.append((line.split("\t"), []))
            elif blocks:
                blocks[-1][1].append(line)
            elif line.strip():
                raise ValueError(f"{path}: unparsed line '{line.strip()}'")
    paths = {}
    for words, lines in blocks:
        where = f"{path}, {' '.join(words)}"
        if len(words) != 5 or words[2] not in ENDS:
            raise ValueError(f"{where}: unparsed heading")
        _, group, end, pin, arrival = words

        # A generated clock's block starts with the path to its source cell
        source = None
        if lines and lines[0].startswith("clock source\t"):
            heading = lines[0].split("\t")
            starts = [index for index, line in enumerate(lines) if HEADING.match(line)]
            if len(heading) != 3 or len(starts) != 2:
                raise ValueError(f"{where}: unparsed source path")
            source = (heading[1], parse_report(lines[1:starts[1]], where))
            lines = lines[starts[1]:]
        rows = parse_report(lines, where)
        if rows[0]["kind"] != "clock":
            raise ValueError(f"{where}: no clock edge")
        if rows[0]["pin"] != "core_clk":
            rows = splice(source, rows[0]["pin"], rows, where)
        if rows[-1]["pin"] != pin:
            raise ValueError(f"{where}: the path ends at {rows[-1]['pin']}")
        paths[group, end] = (pin, float(arrival), rows)
    return paths


def splice(source, clock, rows, where):
    """Join a generated clock's path to the path to its source cell's clock input."""
    if source is None or source[0] != clock:
        raise ValueError(f"{where}: no path to the source of {clock}")
    head = source[1]
    body = [row for row in rows if row["kind"] not in ("clock", "latency")]
    first = body[0]
    if first["kind"] != "driver" or first["pin"].rsplit("/", 1)[0] != head[-1]["pin"].rsplit("/", 1)[0]:
        raise ValueError(f"{where}: {clock} does not start at the cell of {head[-1]['pin']}")
    body[0] = dict(first, delay=first["time"] - head[-1]["time"])
    return head + body


def cell_steps(rows, where):
    """The port row, the cells of a path in order as [instance, master, input row, output row, net], and the sink row."""
    body = [row for row in rows if row["kind"] not in ("clock", "latency")]
    if not body or body[0]["kind"] != "driver" or "/" in body[0]["pin"]:
        raise ValueError(f"{where}: the path does not start at a port")
    steps = []
    pending = None
    for row in body[1:]:
        if row["kind"] == "net":
            if pending is None and steps and steps[-1][4] is None:
                steps[-1][4] = row["pin"]
        elif row["kind"] == "load":
            if pending is not None:
                raise ValueError(f"{where}: {pending['pin']} has no output pin")
            pending = row
        else:
            instance = row["pin"].rsplit("/", 1)[0]
            if pending is None or pending["pin"].rsplit("/", 1)[0] != instance:
                raise ValueError(f"{where}: {row['pin']} follows no input pin of its cell")
            steps.append([instance, row["master"], pending, row, None])
            pending = None
    if pending is None:
        raise ValueError(f"{where}: the path does not end at a pin")
    return body[0], steps, pending


def layers_text(layers):
    shown = sorted(((length, layer) for layer, length in layers.items() if length >= 0.5), reverse=True)
    return ", ".join(f"{length:,.0f} {layer}" for length, layer in shown) or "-"


def add_layers(total, layers):
    for layer, length in layers.items():
        total[layer] = total.get(layer, 0.0) + length


class Breakdown:
    """A clock path cut into stages, each cell with its role, delay and routed wire."""

    def __init__(self, rows, top, chain, where):
        top_cells, top_wires = top
        chain_cells, chain_wires = chain
        start, steps, sink = cell_steps(rows, where)
        self.sink = sink
        self.arrival = sink["time"]
        self.cells = []
        time = start["time"]
        if time > 0:
            self.cells.append({"stage": "source latency", "instance": "-", "master": "-", "delay": time,
                               "wire": {}, "place": None, "row": start})
        entered = False
        for number, (instance, master, load, output, net) in enumerate(steps):
            partition = re.match(r"^(u_chain\d+)/(.+)$", instance)
            if partition:
                cells, wires, name = chain_cells, chain_wires, plain(partition[2])
            else:
                cells, wires, name = top_cells, top_wires, plain(instance)
            if name not in cells:
                raise ValueError(f"{where}: {instance} is not a clock cell of the routed database")
            cell = cells[name]
            if plain(cell["master"]) != master:
                raise ValueError(f"{where}: {instance} is {master} here and {cell['master']} in the database")
            net_name = plain(net.split("/", 1)[1] if partition and net else (net or ""))
            if net_name != plain(cell["output_net"]):
                raise ValueError(f"{where}: {instance} drives {net} here and {cell['output_net']} in the database")
            if partition and not entered:
                entered = True
                self.cells.append({"stage": "partition pin", "instance": "-", "master": "-",
                                   "delay": load["time"] - time, "wire": wires.get("clk", {}), "place": None,
                                   "row": load})
                time = load["time"]
            end = sink["time"] if number == len(steps) - 1 else output["time"]
            wire = dict(wires.get(net_name, {}))
            if cell["clock_role"] == "root" and not partition:
                add_layers(wire, top_wires.get("clk", {}))
            self.cells.append({"stage": "partition tree" if partition else STAGES[cell["clock_role"]],
                               "instance": instance, "master": master.replace("sky130_fd_sc_hd__", ""),
                               "delay": end - time, "wire": wire, "row": output,
                               "place": None if partition else (float(cell["x_um"]), float(cell["y_um"]))})
            time = end
        if abs(time - self.arrival) > 1e-6:
            raise ValueError(f"{where}: stages add up to {time:.3f} ns, not {self.arrival:.3f} ns")

    def stages(self):
        """{stage: [cells, delay, wire]} in path order."""
        totals = {}
        for cell in self.cells:
            entry = totals.setdefault(cell["stage"], [0, 0.0, {}])
            entry[0] += cell["instance"] != "-"
            entry[1] += cell["delay"]
            add_layers(entry[2], cell["wire"])
        return totals


def breakdown_table(latest, earliest):
    late = latest.stages()
    early = earliest.stages()
    names = list(late) + [name for name in STAGE_ORDER if name in early and name not in late]
    rows = []
    for name in names:
        late_cells, late_delay, wire = late.get(name, [0, None, {}])
        early_cells, early_delay, _ = early.get(name, [0, None, {}])
        rows.append([name, late_cells or "-", "-" if late_delay is None else f"{late_delay:.3f}",
                     early_cells or "-", "-" if early_delay is None else f"{early_delay:.3f}", layers_text(wire)])
    rows.append(["total", sum(entry[0] for entry in late.values()), f"{latest.arrival:.3f}",
                 sum(entry[0] for entry in early.values()), f"{earliest.arrival:.3f}",
                 layers_text(merged_layers(late))])
    return table(rows, ["Stage", "Latest cells", "Latest (ns)", "Earliest cells", "Earliest (ns)", "Wire, latest (um)"])


def merged_layers(stages):
    total = {}
    for _, _, wire in stages.values():
        add_layers(total, wire)
    return total


def cell_lines(path):
    """One line a cell, for the text report."""
    lines = []
    for cell in path.cells:
        row = cell["row"]
        place = "" if cell["place"] is None else f"({cell['place'][0]:.1f}, {cell['place'][1]:.1f})"
        load = f"{row['cap']:.3f}" if "cap" in row else "-"
        fanout = row.get("fanout", "-")
        lines.append(f"  {cell['stage']:22} {cell['instance']:58} {cell['master']:17} {place:20} "
                     f"{row['time']:7.3f} {cell['delay']:6.3f} {row['slew']:6.3f} {load:>6} {fanout:>4}  "
                     f"{layers_text(cell['wire'])}")
    sink = path.sink
    lines.append(f"  {'sink':22} {sink['pin']:58} {'':17} {'':20} {sink['time']:7.3f} {'':6} {sink['slew']:6.3f}")
    return lines


def parasitics_source(inputs, level, entry):
    """The statement of a level's parasitics, once the SPEFs in the inputs are the ones recorded."""
    for corner, digest in entry["spef_sha256"].items():
        path = os.path.join(inputs, level, corner + ".spef")
        if sha256(path) != digest:
            raise ValueError(f"{path} is not the SPEF that the flat inputs recorded ({digest[:12]})")
    if set(entry["spef_sha256"]) != set(CORNERS):
        raise ValueError(f"the flat inputs record SPEFs at {', '.join(sorted(entry['spef_sha256']))}")
    return statement(entry)


RUN_RECORD = os.path.join("runs", "runs.csv")
# Files that a run writes itself, which do not count as changes to the tree it ran on
RUN_OUTPUTS = ("doc/clock_report*.rst", "doc/cell_counts*.rst", "doc/hold_account.rst", "runs/signoff.csv")


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"git {arguments[0]} failed: {result.stderr.strip() or result.returncode}")
    return result.stdout


def run_commit(run):
    """The commit that names a run: the run record's, or else HEAD of a tree without changes."""
    try:
        with open(RUN_RECORD, newline="") as stream:
            commits = sorted({row["commit"] for row in csv.DictReader(stream) if row["run"] == run})
    except (OSError, KeyError) as error:
        raise ValueError(f"{RUN_RECORD} can't be read: {error}") from None
    if len(commits) > 1:
        raise ValueError(f"{RUN_RECORD} has rows of run {run} at commits {', '.join(commits)}")
    if commits:
        if not re.fullmatch(r"[0-9a-f]{7,40}", commits[0]):
            raise ValueError(f"{RUN_RECORD} has run {run} at {commits[0]}, which names no commit")
        return commits[0]

    # A run that is not recorded yet is named by HEAD, so it must run on HEAD as committed
    head = git("rev-parse", "--short", "HEAD").strip()
    changed = tree_changes()
    if changed:
        raise ValueError(f"not in {RUN_RECORD}, and the working tree has changes to {changes_text(changed)}; "
                         "commit them, or name a recorded run")
    return head


def tree_changes():
    """Tracked files that differ from HEAD, other than those that a run writes itself."""
    outputs = [f":(exclude,glob){pattern}" for pattern in RUN_OUTPUTS]
    status = git("status", "--porcelain", "--untracked-files=no", "--", ".", *outputs)
    return [line[3:] for line in status.splitlines()]


def changes_text(changed):
    names = ", ".join(changed[:3]) + (", ..." if len(changed) > 3 else "")
    return f"{len(changed)} tracked file{'' if len(changed) == 1 else 's'} ({names})"


def name_run(run, failures):
    """The run's commit, or None with a failure where no commit can name it."""
    try:
        return run_commit(run)
    except ValueError as error:
        failures.append(f"run {run}: {error}")
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", default="build/checks/flat")
    parser.add_argument("--inputs", default="build/checks/inputs")
    parser.add_argument("--cells", default="build/checks/cells", help="the cell sessions of both levels")
    parser.add_argument("--report", default="build/checks/clock_report.txt")
    parser.add_argument("--excerpt", default="build/checks/clock_report.rst")
    parser.add_argument("--doc", help="document to write when the check passes (doc/clock_report.rst)")
    parser.add_argument("--run", default="local",
                        help="name of the run: its commit is the run record's, or HEAD of a tree without changes")
    parser.add_argument("--title", default="Gustine-DR clock report", help="the document's title")
    parser.add_argument("--trial", action="store_true",
                        help="a working run: own extraction is reported without failing, and --doc is not written")
    args = parser.parse_args()

    failures = []
    commit = name_run(args.run, failures)
    lines = []
    results = {}
    breakdowns = {}

    def say(text=""):
        print(text)
        lines.append(text)

    # The register-clock flops are those that func mode times on reg_clk. Shift and capture open
    # the gate, so there they are on core_clk and are grouped by their func names.
    register_pins = set()
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(args.runs, f"{mode}_{corner}", "arrivals.tsv")
            try:
                sessions[mode, corner] = read_arrivals(path)
            except (OSError, ValueError) as error:
                failures.append(f"{mode} {corner}: {error}")
    for corner in CORNERS:
        for row in sessions.get(("func", corner), []):
            if row["clocks"] == "reg_clk":
                register_pins.add(row["pin"])
    if sessions and not register_pins:
        failures.append("no flop is timed on reg_clk in func mode")

    try:
        with open(os.path.join(args.inputs, "sources.json")) as stream:
            sources = json.load(stream)
        stages = ", ".join(f"{level} {entry['stage']}" for level, entry in sources.items())
    except (OSError, ValueError, KeyError) as error:
        failures.append(f"inputs: {error}")
        sources = {}
        stages = "unknown"

    # State where each level's parasitics came from
    parasitics = {}
    for level in LEVELS:
        try:
            parasitics[level] = parasitics_source(args.inputs, level, sources[level])
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"parasitics of {level}: {error}")
            parasitics[level] = "unknown"
    own = [level for level in LEVELS if sources.get(level, {}).get("source") == "own"]

    # Read the clock cells of the databases that the flat inputs came from
    levels = {}
    for level in ("gdr_top", "gdr_chain"):
        try:
            with open(os.path.join(args.cells, level, "source.txt")) as stream:
                database = stream.read().strip()
            if sources and database != sources[level]["database"]:
                raise ValueError(f"the cell session read {database}, the flat inputs came from "
                                 f"{sources[level]['database']}")
            levels[level] = read_cells(args.cells, level)
            print(f"flat clocks: {len(levels[level][0])} clock cells of {level} from {database}")
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"cells {level}: {error}")

    say(f"Flat clock arrival from the clk port, late rising edge, in ns ({stages})")
    say(f"Run {args.run} at commit {commit or 'unknown'}" + (", a trial" if args.trial else ""))
    for level in LEVELS:
        say(f"Parasitics of {level}: {parasitics[level]}")
    if own and args.trial:
        say(f"Insertion and skew on own extraction of {' and '.join(own)} are reported, not judged, in a trial")

    for (mode, corner), rows in sessions.items():
        groups = {name: [] for name in GROUPS}
        shut = 0
        for row in rows:
            clocks = set(row["clocks"].split(","))
            # A spare flop behind a spare gate that the mode holds shut has no clock there
            if row["clocks"] == "-" and SPARE_FLOP.match(row["pin"]):
                shut += 1
                continue
            if not clocks <= CORE_CLOCKS:
                failures.append(f"{mode} {corner}: {row['pin']} is clocked by '{row['clocks']}'")
                continue
            groups[group_of(row, register_pins)].append(float(row["late_ns"]))
        arrivals = [time for times in groups.values() for time in times]
        insertion = max(arrivals)
        skew = insertion - min(arrivals)
        results[mode, corner] = (groups, insertion, skew)

        say()
        say(f"{mode} at {corner}: insertion {insertion:.3f} ns (at most {MAX_INSERTION_NS}), "
            f"skew {skew:.3f} ns over {len(arrivals)} sinks (at most {MAX_SKEW_NS})")
        if shut:
            say(f"{shut} spare flops behind shut spare gates have no clock in {mode} and are left out")
        rows_out = []
        for name, times in groups.items():
            if not times:
                failures.append(f"{mode} {corner}: no sinks in group '{name}'")
                rows_out.append([name, 0, "-", "-", "-"])
                continue
            rows_out.append([name, len(times), f"{min(times):.3f}", f"{sum(times) / len(times):.3f}", f"{max(times):.3f}"])
        for line in table(rows_out, ["Group", "Sinks", "Min", "Mean", "Max"]):
            say(line)
        if insertion > MAX_INSERTION_NS:
            failures.append(f"{mode} {corner}: insertion {insertion:.3f} ns over {MAX_INSERTION_NS} ns")
        if skew > MAX_SKEW_NS:
            failures.append(f"{mode} {corner}: skew {skew:.3f} ns over {MAX_SKEW_NS} ns")

        # Break the latest and earliest path of each group into stages
        if mode != "func" or len(levels) != 2:
            continue
        path_file = os.path.join(args.runs, f"{mode}_{corner}", "clock_paths.rpt")
        try:
            paths = read_paths(path_file)
        except (OSError, ValueError) as error:
            failures.append(f"{mode} {corner}: {error}")
            continue
        for name, times in groups.items():
            for end, expected in (("latest", max(times, default=None)), ("earliest", min(times, default=None))):
                where = f"{mode} {corner} {name} {end}"
                if (name, end) not in paths:
                    failures.append(f"{where}: no clock path in {path_file}")
                    continue
                pin, arrival, rows = paths[name, end]
                if expected is None or abs(arrival - expected) > 1e-6:
                    failures.append(f"{where}: {pin} at {arrival:.6f} ns is not the group's {end} sink")
                    continue
                try:
                    path = Breakdown(rows, levels["gdr_top"], levels["gdr_chain"], where)
                except ValueError as error:
                    failures.append(str(error))
                    continue
                if abs(path.arrival - arrival) > 0.0015:
                    failures.append(f"{where}: the path reaches {pin} at {path.arrival:.3f} ns, not {arrival:.3f} ns")
                    continue
                breakdowns[corner, name, end] = (pin, path)

        say()
        say(f"Stages of each group's latest and earliest clock path at {corner}, in ns")
        for name in GROUPS:
            if (corner, name, "latest") not in breakdowns or (corner, name, "earliest") not in breakdowns:
                continue
            late_pin, latest = breakdowns[corner, name, "latest"]
            early_pin, earliest = breakdowns[corner, name, "earliest"]
            say()
            say(f"{name}: latest {late_pin} at {latest.arrival:.3f}, earliest {early_pin} at {earliest.arrival:.3f}")
            for line in breakdown_table(latest, earliest):
                say(line)
        for name in GROUPS:
            for end in ENDS:
                if (corner, name, end) not in breakdowns:
                    continue
                pin, path = breakdowns[corner, name, end]
                say()
                say(f"{name}, {end} sink at {corner}: {pin}")
                say(f"  {'stage':22} {'instance':58} {'cell':17} {'place (um)':20} {'arrival':>7} {'delay':>6} "
                    f"{'slew':>6} {'load':>6} {'fan':>4}  wire (um)")
                for line in cell_lines(path):
                    say(line)

    # The plan's targets are judged on sign-off's extraction only
    if own and not args.trial:
        judged = [(corner, insertion, skew) for (mode, corner), (_, insertion, skew) in results.items()
                  if mode == "func"]
        for corner, insertion, skew in judged:
            failures.append(f"func {corner}: insertion {insertion:.3f} ns and skew {skew:.3f} ns not judged: "
                            f"own extraction of {' and '.join(own)}")
        if not judged:
            failures.append(f"insertion and skew not judged: own extraction of {' and '.join(own)}")

    # Compare every sink's arrival in capture with functional mode
    changes = {}
    for corner in CORNERS:
        if ("func", corner) not in sessions or ("capture", corner) not in sessions:
            continue
        before = {row["pin"]: float(row["late_ns"]) for row in sessions["func", corner] if row["late_ns"] != "-"}
        after = {row["pin"]: float(row["late_ns"]) for row in sessions["capture", corner] if row["late_ns"] != "-"}
        if set(before) != set(after):
            failures.append(f"capture {corner}: {len(set(before) ^ set(after))} sinks are timed in one mode only")
            continue
        pin = max(before, key=lambda name: abs(after[name] - before[name]))
        changes[corner] = (after[pin] - before[pin], pin)
        say()
        say(f"capture against func at {corner}: largest change {after[pin] - before[pin]:+.3f} ns at {pin}")

    # Judge the slew at every pin of each session's clock network
    slews = {}
    say()
    say(f"Clock-path slew, the worse of rise and fall at each clock-network pin, against {MAX_CLOCK_SLEW_NS} ns")
    for mode in MODES:
        for corner in CORNERS:
            sinks = [row["pin"] for row in sessions.get((mode, corner), [])]
            path = os.path.join(args.runs, f"{mode}_{corner}", "clock_slews.tsv")
            result = judge_slews(path, sinks, f"{mode} {corner}", failures)
            if result is None:
                continue
            slews[mode, corner] = result
            if result[3]:
                say(f"{result[3]} pins behind spare gates have no clock in {mode} at {corner} and are left out")
    for line in table(slew_rows(slews), ["Mode", "Corner", "Pins", "Worst pin", "Slew (ns)", "Limit (ns)"]):
        say(line)

    say()
    say("Skew counts every flop and macro clock pin of the core tree, the gated reg_clk branch included.")
    say("A stage's delay runs from the end of the stage before it to its own last output, so it holds")
    say("the wire into each of its cells. Wire is the routed length of the nets that its cells drive.")
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say("flat clocks: FAIL")
    elif own:
        say("flat clocks: PASS (a trial, not judged on own extraction)")
    else:
        say("flat clocks: PASS" + (" (a trial)" if args.trial else ""))

    os.makedirs(os.path.dirname(args.report), exist_ok=True)
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    text = document(results, breakdowns, changes, slews, stages, failures, args.run, commit or "unknown", args.title,
                    parasitics, own, args.trial)
    write(args.excerpt, text)
    if args.doc and args.trial:
        print(f"flat clocks: {args.doc} left as it was, because this is a trial run")
    elif args.doc and not failures:
        write(args.doc, text)
    elif args.doc:
        print(f"flat clocks: {args.doc} left as it was, because the check failed")
    sys.exit(1 if failures else 0)


def write(path, text):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as stream:
        stream.write(text)
    print(f"flat clocks: wrote {path}")


STAGE_ROWS = [
    ("root", "the first cell after ``clk``"),
    ("trunk", "cells that carry the clock across the top to other clock cells"),
    ("padding", "delay cells, and buffers whose one load is another clock cell within 40 um"),
    ("tap", "the single-load buffer in front of a partition clock pin, of a leaf tree or of a gate"),
    ("leaf tree", "the top's trees behind the taps and behind each clock gate"),
    ("clock gate", "an integrated clock gate"),
    ("register clock branch", "the register clock gate, the gates that it feeds and the cells between them"),
    ("partition pin", "the wire from the tap through the partition clock pin to the partition's first buffer"),
    ("partition tree", "the partition's own tree, from its first buffer to the flop"),
]


TITLES = {"top flops": "Top flops", "reg_clk flops": "Flops on reg_clk", "SRAM clk0": "SRAM clk0 pins",
          "SRAM clk1": "SRAM clk1 pins"}


def paragraph(text):
    return textwrap.wrap(text, width=96) + [""]


def source_items(parasitics):
    """The document's list of each level's parasitics, one item a level."""
    lines = []
    for level, text in parasitics.items():
        lines += textwrap.wrap(f"* ``{level}``: {text}.", width=96, subsequent_indent="  ", break_on_hyphens=False,
                               break_long_words=False)
    return lines + [""]


def document(results, breakdowns, changes, slews, stages, failures, run, commit, title, parasitics, own, trial):
    trial_note = ", a trial" if trial else ""
    text = [f".. Generated by scripts/flat_clocks.py (make flat-clocks) from run {run} at commit {commit}{trial_note}.",
            "", title, "=" * len(title), ""]
    text += paragraph("The core clock enters at ``clk`` and reaches every flop and SRAM clock pin through the "
                      "top's trunk and each partition's own tree. The figures below are flat arrival times of the "
                      f"late rising edge, measured from ``clk`` in functional mode ({stages}).")
    text += [SOURCE_INTRO, ""] + source_items(parasitics)
    if failures:
        verdict = "This run fails the check, for the reasons listed at the end."
    elif own:
        verdict = (f"This trial run meets both limits at every corner. Its figures rest on the report's own "
                   f"extraction of {' and '.join(own)}, so they are not judged against the plan's targets.")
    elif trial:
        verdict = "This trial run meets both limits at every corner."
    else:
        verdict = "This run meets both limits at every corner."
    text += paragraph(f"Insertion must be at most {MAX_INSERTION_NS} ns and the skew over all sinks at most "
                      f"{MAX_SKEW_NS} ns, on sign-off's extraction of both levels. {verdict}")
    summary = [[corner, f"{results[mode, corner][1]:.3f}", f"{results[mode, corner][2]:.3f}"]
               for mode, corner in results if mode == "func"]
    if summary:
        text += table(summary, ["Corner", "Insertion (ns)", "Skew (ns)"]) + [""]
    for (mode, corner), (groups, _, _) in results.items():
        if mode != "func":
            continue
        heading = f"Arrival at {corner}"
        text += [heading, "-" * len(heading), ""]
        rows = [[name, len(times), f"{min(times):.3f}", f"{max(times):.3f}"] for name, times in groups.items() if times]
        text += table(rows, ["Group", "Sinks", "Min (ns)", "Max (ns)"]) + [""]

    capture = [corner for corner in CORNERS if corner in changes]
    if capture:
        text += ["Arrival in capture mode", "-----------------------", ""]
        text += paragraph("In capture (``test_mode`` 1, ``scan_en`` 0) ``test_mode`` holds the register clock gate "
                          "open, so the flops that run on ``reg_clk`` in functional mode take every core clock edge "
                          "through the same cells. The table gives the largest difference of any sink's late arrival "
                          "between capture and functional mode, and the register clock branch in both.")
        rows = []
        for corner in capture:
            difference, pin = changes[corner]
            before = results["func", corner][0]["reg_clk flops"]
            after = results["capture", corner][0]["reg_clk flops"]
            rows.append([corner, f"{difference:+.3f}", f"``{pin}``" if difference else "every sink alike", f"{min(before):.3f} to {max(before):.3f}",
                         f"{min(after):.3f} to {max(after):.3f}"])
        text += table(rows, ["Corner", "Largest change (ns)", "At sink", "reg_clk flops, func (ns)",
                             "reg_clk flops, capture (ns)"]) + [""]

    text += ["Clock-path slew", "---------------", ""]
    over = [key for key, (_, _, slew, _) in slews.items() if slew > MAX_CLOCK_SLEW_NS]
    if len(slews) < len(MODES) * len(CORNERS):
        verdict = "Sessions without a figure could not be judged, and fail the check."
    elif over:
        verdict = f"{len(over)} of the {len(slews)} sessions have a pin over it."
    else:
        verdict = "Every pin is within it in every mode and at every corner."
    text += paragraph("Each session walks the clock network from ``clk`` through every buffer, inverter, delay cell "
                      "and clock gate of both levels, the partitions' own trees included, to every flop, latch and "
                      "SRAM clock pin. Pins behind a spare clock gate that the mode holds shut carry no clock and are "
                      "not counted. The table gives, for each mode and corner, the number of pins that carry a clock "
                      "and the pin with the worst slew, the worse of rise and fall. The limit is the "
                      f"{MAX_CLOCK_SLEW_NS} ns max transition that the constraints set on the whole design. {verdict}")
    text += table(slew_rows(slews, "``"), ["Mode", "Corner", "Pins", "Worst pin", "Slew (ns)", "Limit (ns)"]) + [""]

    if breakdowns:
        text += ["Where the insertion goes", "------------------------", ""]
        text += paragraph("Each clock cell on a path is given a stage by tracing the clock network of the routed "
                          "databases from ``clk``, by these rules.")
        text += table([list(row) for row in STAGE_ROWS], ["Stage", "Cells"]) + [""]
        text += paragraph("The tables give, for each group, the path to its latest and to its earliest sink, both "
                          "ranked by the late arrival. A stage's delay runs from the end of the stage before it to "
                          "the output of its own last cell, so the wire into each cell counts with that cell. The "
                          "wire column gives the routed length of the nets that the stage's cells drive on the "
                          "latest path, taken from the routed top and the routed partition.")
    for corner in CORNERS:
        names = [name for name in GROUPS if (corner, name, "latest") in breakdowns
                 and (corner, name, "earliest") in breakdowns]
        if not names:
            continue
        heading = f"Stages at {corner}"
        text += [heading, "-" * len(heading), ""]
        for name in names:
            late_pin, latest = breakdowns[corner, name, "latest"]
            early_pin, earliest = breakdowns[corner, name, "earliest"]
            title = TITLES.get(name, f"Flops in {name.split()[0]}") + f" at {corner}"
            text += [title, "~" * len(title), ""]
            text += paragraph(f"The latest sink is ``{late_pin}`` at {latest.arrival:.3f} ns, and the earliest "
                              f"``{early_pin}`` at {earliest.arrival:.3f} ns.")
            text += breakdown_table(latest, earliest) + [""]

    insertion = [(path.arrival, name, pin, path) for (corner, name, end), (pin, path) in breakdowns.items()
                 if corner == CORNERS[0] and end == "latest"]
    if insertion:
        arrival, name, pin, path = max(insertion, key=lambda entry: entry[0])
        heading = f"Latest path at {CORNERS[0]}"
        text += [heading, "-" * len(heading), ""]
        text += paragraph(f"The latest sink of all is ``{pin}``, at {arrival:.3f} ns. The table lists its top "
                          "cells one by one, with their place in the top, and the partition's tree as one stage.")
        rows = []
        inside = [cell for cell in path.cells if cell["stage"] == "partition tree"]
        for cell in path.cells:
            if cell["stage"] == "partition tree":
                continue
            place = "" if cell["place"] is None else f"({cell['place'][0]:.0f}, {cell['place'][1]:.0f})"
            instance = cell["instance"].strip("-")
            rows.append([cell["stage"], f"``{instance}``" if instance else "", cell["master"].strip("-"), place,
                         f"{cell['delay']:.3f}", layers_text(cell["wire"])])
        if inside:
            wire = {}
            for cell in inside:
                add_layers(wire, cell["wire"])
            rows.append(["partition tree", f"{len(inside)} cells", "", "", f"{sum(cell['delay'] for cell in inside):.3f}",
                         layers_text(wire)])
        text += table(rows, ["Stage", "Instance", "Cell", "Place (um)", "Delay (ns)", "Wire (um)"]) + [""]

    if failures:
        text += ["Failures", "--------", ""] + [f"* {failure}" for failure in failures] + [""]
    return "\n".join(text)


if __name__ == "__main__":
    main()
