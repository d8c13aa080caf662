#!/usr/bin/env python3
"""Standard-cell power by kind"""

import argparse
import collections
import csv
import json
import os
import re
import sys

from cell_kinds import COPIES, LEVELS, PLACED, kind_of, read_synthesis
from flat_clocks import name_run, paragraph, plain, table

KINDS = ("clock tree", "clock padding", "clock gates", "registers", "logic", "repair buffers", "hold buffers",
         "port buffers", "tie and other", "spare cells")
CLOCK_ROLES = ("root", "trunk", "tap", "tree", "branch")
APART = ("SRAMs", "partitions", "fill")
BUFFERING = ("buffer", "inverter", "delay")
INSERTED = ("repair buffers", "hold buffers", "port buffers")
CAUSES = (
    ("rebuffer", "kept by the timing-driven global placement"),
    ("load_slew", "load and slew repair"),
    ("max_cap", "capacitance repair"),
    ("wire", "long-wire repair"),
    ("split", "fanout split"),
    ("input", "input port buffer"),
    ("output", "output port buffer"),
    ("hold", "hold repair"),
)
BRANCH_ROLES = ("root", "trunk", "tap", "gate", "branch")
SIGNOFF_TOLERANCE = 0.001
LISTED = 15


def power_kind(row, synthesized):
    """The power kind of one instance, or None where the cell kinds give it none."""
    kind = kind_of(row, synthesized)
    if kind is None:
        return None
    if kind in ("logic", "rebuilt logic", "scan"):
        return "registers" if row["function"] in ("flop", "latch") else "logic"
    if kind == "repair buffers":
        return "port buffers" if row["port"] == "1" else "repair buffers"
    if kind in ("tie cells", "tap cells", "antenna diodes"):
        return "tie and other"
    if kind in ("fill", "decap"):
        return "fill"
    if kind == "macros":
        return "SRAMs"
    return kind


def fold(name):
    """A name with the cell suffix, bit indices and sector or partition numbers folded."""
    name = re.sub(r"\$_\w+$", "", plain(name))
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"\b(u_sector|u_chain|fit|sector)\d+", r"\1K", name)


def cause_of(name):
    found = re.match(r"^([A-Za-z_]+?)_?\d+$", plain(name).rsplit("/", 1)[-1])
    return found[1] if found else plain(name)


def read_table(path, columns):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path}: no rows")
    for row in rows:
        if None in row.values() or len(row) != columns:
            raise ValueError(f"{path}: unparsed line for {row.get('instance')}")
    return rows


def read_signoff(folder):
    """{instance: watts} of sign-off's power table, and its report's figures."""
    power = {}
    for row in read_table(os.path.join(folder, "power", "instances.tsv"), 6):
        power[plain(row["instance"])] = (row["cell"], float(row["total_w"]))
    with open(os.path.join(folder, "report.json")) as stream:
        figures = json.load(stream).get("figures", {})
    for name in ("power_mw", "macro_power_mw"):
        if name not in figures:
            raise ValueError(f"{folder}/report.json: no figure {name}")
    return power, figures


class Level:
    def __init__(self, name, cells_dir, synth, signoff, trace):
        self.name = name
        self.synth = synth
        self.signoff = signoff
        rows = read_table(os.path.join(cells_dir, name, "instances.tsv"), 14)
        self.cells = {plain(row["instance"]): row for row in rows}
        with open(os.path.join(cells_dir, name, "source.txt")) as stream:
            self.database = stream.read().strip()
        self.power, self.figures = read_signoff(signoff)
        self.trace = {plain(row["instance"]): row for row in read_table(trace, 8)}
        self.synthesized = read_synthesis(synth)
        self.kinds = {}
        self.totals = {}
        self.roles = {}

    def classify(self, failures):
        for name, row in self.cells.items():
            if row["status"] not in PLACED:
                failures.append(f"{self.name}: {name} ({row['master']}) is not placed")
                continue
            kind = power_kind(row, self.synthesized)
            if kind is None:
                failures.append(f"{self.name}: {name} ({row['master']}, {row['function']}) fits no kind")
                continue
            if name not in self.power:
                failures.append(f"{self.name}: {name} ({row['master']}) has no power in {self.signoff}")
                continue
            self.kinds[name] = kind
            watts = self.power[name][1]
            entry = self.totals.setdefault(kind, [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += float(row["area_um2"])
            entry[2] += watts
            if kind == "clock tree":
                entry = self.roles.setdefault(row["clock_role"], [0, 0.0, 0.0])
                entry[0] += 1
                entry[1] += float(row["area_um2"])
                entry[2] += watts
        for name, (cell, _) in self.power.items():
            if name not in self.cells:
                failures.append(f"{self.name}: {name} ({cell}) has power but is not in the cell session")

    def watts(self, name):
        return self.power[name][1]

    def cell_power_w(self):
        return sum(entry[2] for kind, entry in self.totals.items() if kind not in APART)

    def signoff_cell_power_w(self):
        return (self.figures["power_mw"] - self.figures["macro_power_mw"]) / 1e3

    # Net groups

    def driver(self, name):
        """The first driver behind name's input that is not a buffer: (kind, driver, pin, first buffer)."""
        seen = set()
        first = name
        while name not in seen:
            seen.add(name)
            trace = self.trace.get(name)
            if trace is None:
                raise ValueError(f"{self.name}: {name} is not in the trace")
            if trace["driver_kind"] != "cell":
                return trace["driver_kind"], trace["driver"], "-", first
            driver = plain(trace["driver"])
            if self.cells[driver]["function"] not in BUFFERING:
                return self.cells[driver]["function"], driver, trace["driver_pin"], first
            first = name = driver
        raise ValueError(f"{self.name}: a loop of buffers through {name}")

    def sink_label(self, load):
        if load.startswith("port:"):
            return "port " + fold(load[5:])
        instance, pin = load.rsplit("/", 1)
        function = self.cells[plain(instance)]["function"]
        if function == "macro":
            return "SRAM " + fold(pin)
        if function == "partition":
            return "partition " + fold(pin)
        if function in ("flop", "latch", "gate"):
            return fold(instance)
        return "logic"

    def sinks(self, name):
        """Labels of the first loads past the buffers that start at name."""
        labels, queue, seen = collections.Counter(), [name], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            loads = self.trace[current]["loads"]
            for load in [] if loads == "-" else loads.split(" "):
                instance = plain(load.rsplit("/", 1)[0])
                if not load.startswith("port:") and self.cells[instance]["function"] in BUFFERING:
                    queue.append(instance)
                else:
                    labels[self.sink_label(load)] += 1
        return labels

    def group_of(self, name):
        kind, driver, pin, first = self.driver(name)
        if kind == "port":
            return "port " + fold(driver)
        if kind == "macro":
            return "SRAM " + fold(pin)
        if kind == "partition":
            return "partition " + fold(pin)
        if kind in ("flop", "latch", "gate"):
            return fold(driver)
        if kind == "none":
            return "undriven"
        labels = self.sinks(first)
        named = [(count, label) for label, count in labels.items() if label != "logic"]
        return "logic to " + (max(named)[1] if named else "logic")

    def branch_of(self, name):
        """The tap, gate or trunk cell that a padding cell hangs from."""
        seen = set()
        while name not in seen:
            seen.add(name)
            trace = self.trace[name]
            if trace["driver_kind"] != "cell":
                return f"port {trace['driver']}"
            name = plain(trace["driver"])
            role = self.cells[name]["clock_role"]
            if role in BRANCH_ROLES:
                return f"{role} {name}"
        raise ValueError(f"{self.name}: a loop on the clock network through {name}")


def add(totals, key, area, watts):
    entry = totals.setdefault(key, [0, 0.0, 0.0])
    entry[0] += 1
    entry[1] += area
    entry[2] += watts


def mw(watts):
    return f"{watts * 1e3:,.3f}"


def um2(area):
    return f"{area:,.0f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="the cell sessions of both levels")
    parser.add_argument("--synth", action="append", required=True, metavar="LEVEL=NETLIST")
    parser.add_argument("--signoff", action="append", required=True, metavar="LEVEL=FOLDER",
                        help="a level's sign-off folder, with power/instances.tsv and report.json")
    parser.add_argument("--trace", action="append", required=True, metavar="LEVEL=TSV",
                        help="a level's drivers and loads, from scripts/power_kinds.tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--excerpt", required=True, help="tables for a run record")
    parser.add_argument("--run", default="local")
    args = parser.parse_args()
    given = {}
    for option in ("synth", "signoff", "trace"):
        given[option] = dict(item.split("=", 1) for item in getattr(args, option))
        missing = [level for level in LEVELS if level not in given[option]]
        if missing:
            sys.exit(f"power kinds: FAIL no --{option} for {', '.join(missing)}")

    lines, failures, levels = [], [], {}

    def say(text=""):
        print(text)
        lines.append(text)

    # Read and classify each level
    for name in LEVELS:
        try:
            level = Level(name, args.cells, given["synth"][name], given["signoff"][name], given["trace"][name])
        except (OSError, ValueError) as error:
            failures.append(f"{name}: {error}")
            continue
        level.classify(failures)
        levels[name] = level
        print(f"power kinds: {name} from {level.database}, {len(level.kinds)} instances, "
              f"{level.cell_power_w() * 1e3:.3f} mW in standard cells")
    if len(levels) < len(LEVELS) or failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("power kinds: FAIL")
        sys.exit(1)
    top, chain = levels["gdr_top"], levels["gdr_chain"]

    # Buffers that repair inserted at the top, by cause and by net group
    causes, groups = {}, {}
    try:
        for name, kind in top.kinds.items():
            if kind not in INSERTED:
                continue
            area, watts = float(top.cells[name]["area_um2"]), top.watts(name)
            add(causes, (cause_of(name), kind), area, watts)
            add(groups, top.group_of(name), area, watts)
        branches = {}
        for level in levels.values():
            for name, row in level.cells.items():
                if row["clock_role"] == "padding":
                    add(branches, (level.name, level.branch_of(name)), float(row["area_um2"]), level.watts(name))
    except (KeyError, ValueError) as error:
        failures.append(f"tracing: {error}")
        causes, groups, branches = {}, {}, {}

    # Power by kind
    commit = name_run(args.run, failures)
    say(f"Standard-cell power by kind, run {args.run} at commit {commit or 'unknown'}, sign-off's workload activity")
    for level in levels.values():
        say(f"{level.name}: {level.database}, sign-off {level.signoff}")
    say()
    rows = []
    block_total = top.cell_power_w() + COPIES["gdr_chain"] * chain.cell_power_w()
    for kind in KINDS:
        values = [level.totals.get(kind, [0, 0.0, 0.0]) for level in (top, chain)]
        block = values[0][2] + COPIES["gdr_chain"] * values[1][2]
        area = values[0][1] + COPIES["gdr_chain"] * values[1][1]
        rows.append([kind, f"{values[0][0]:,}", mw(values[0][2]), f"{values[1][0]:,}", mw(values[1][2]), um2(area),
                     mw(block), f"{100 * block / block_total:.1f}"])
        if kind == "clock tree":
            for role in CLOCK_ROLES:
                values = [level.roles.get(role, [0, 0.0, 0.0]) for level in (top, chain)]
                block = values[0][2] + COPIES["gdr_chain"] * values[1][2]
                area = values[0][1] + COPIES["gdr_chain"] * values[1][1]
                rows.append([f"  {role}", f"{values[0][0]:,}", mw(values[0][2]), f"{values[1][0]:,}",
                             mw(values[1][2]), um2(area), mw(block), f"{100 * block / block_total:.1f}"])
    block_area = sum(level.totals.get(kind, [0, 0.0])[1] * COPIES[level.name] for level in (top, chain)
                     for kind in KINDS)
    rows.append(["total", f"{sum(top.totals.get(kind, [0])[0] for kind in KINDS):,}", mw(top.cell_power_w()),
                 f"{sum(chain.totals.get(kind, [0])[0] for kind in KINDS):,}", mw(chain.cell_power_w()),
                 um2(block_area), mw(block_total), "100.0"])
    kind_headings = ["Kind", "Top cells", "Top mW", "Partition cells", "Partition mW", "Block um2", "Block mW",
                     "Share %"]
    kind_table = table(rows, kind_headings)
    for line in kind_table:
        say(line)
    srams = top.totals.get("SRAMs", [0, 0.0, 0.0])
    fill = sum(level.totals.get("fill", [0])[0] for level in (top, chain))
    say(f"the block counts the top once and the partition {COPIES['gdr_chain']} times; the {srams[0]} SRAMs "
        f"take {mw(srams[2])} mW apart from these, and the {fill:,} fill and decap cells of both levels are "
        f"left out")

    # Compare with sign-off's own figures
    say()
    signoff_total = top.signoff_cell_power_w() + COPIES["gdr_chain"] * chain.signoff_cell_power_w()
    for level in (top, chain):
        ours, theirs = level.cell_power_w(), level.signoff_cell_power_w()
        say(f"{level.name}: {mw(ours)} mW by kind, sign-off {mw(theirs)} mW (power_mw less macro_power_mw)")
        if abs(ours - theirs) > SIGNOFF_TOLERANCE * theirs:
            failures.append(f"{level.name}: the kinds add up to {mw(ours)} mW, sign-off gives {mw(theirs)} mW")
    say(f"block: {mw(block_total)} mW by kind, sign-off {mw(signoff_total)} mW")

    # Repair buffers by cause
    say()
    say("Buffers that repair inserted at the top, by name prefix")
    known = dict(CAUSES)
    order = [prefix for prefix, _ in CAUSES] + sorted({prefix for prefix, _ in causes} - set(known))
    cause_rows = []
    for prefix in order:
        for kind in INSERTED:
            entry = causes.get((prefix, kind))
            if entry:
                cause_rows.append([f"{prefix}*", known.get(prefix, "other"), kind, f"{entry[0]:,}", um2(entry[1]),
                                   mw(entry[2])])
    cause_rows.append(["total", "", "", f"{sum(entry[0] for entry in causes.values()):,}",
                       um2(sum(entry[1] for entry in causes.values())),
                       mw(sum(entry[2] for entry in causes.values()))])
    cause_table = table(cause_rows, ["Prefix", "Cause", "Kind", "Cells", "Area um2", "Power mW"])
    for line in cause_table:
        say(line)
    others = sorted({prefix for prefix, _ in causes} - set(known))
    say(f"other prefixes: {', '.join(others) if others else 'none'}")

    # Repair buffers by net group
    say()
    say("The same buffers by the first driver behind them that is not a buffer")
    ranked = sorted(groups.items(), key=lambda item: -item[1][2])
    group_rows = [[label, f"{entry[0]:,}", um2(entry[1]), mw(entry[2])] for label, entry in ranked]
    for line in table(group_rows, ["Net group", "Cells", "Area um2", "Power mW"]):
        say(line)

    # Padding by branch
    say()
    say("Clock padding by the tap, gate or trunk cell it hangs from")
    ranked_branches = sorted(branches.items(), key=lambda item: -item[1][2])
    branch_rows = [[level, label, f"{entry[0]:,}", um2(entry[1]), mw(entry[2])]
                   for (level, label), entry in ranked_branches]
    for line in table(branch_rows or [["-", "no padding", "0", "0", "0.000"]],
                      ["Level", "Branch", "Cells", "Area um2", "Power mW"]):
        say(line)

    for failure in failures:
        say(f"FAIL {failure}")
    say("power kinds: " + ("FAIL" if failures else "PASS"))
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # Tables for the run record
    excerpt = ["Power by kind", "~~~~~~~~~~~~~", ""]
    excerpt += paragraph(f"Sign-off's workload power of each standard cell at tt_025C_1v80, added up by cell "
                         f"kind. The block counts the top once and the partition {COPIES['gdr_chain']} times, "
                         f"and the {srams[0]} SRAMs ({mw(srams[2])} mW) and the fill cells are left out. "
                         f"Sign-off gives {mw(signoff_total)} mW for the same cells.")
    excerpt += kind_table + [""]
    excerpt += ["Inserted buffers at the top", "~~~~~~~~~~~~~~~~~~~~~~~~~~~", ""]
    excerpt += paragraph("Each buffer is known by the prefix that repair gives its name.")
    excerpt += cause_table + [""]
    excerpt += paragraph(f"The {min(LISTED, len(group_rows))} net groups of highest power, each named by the "
                         f"first driver behind the buffers that is not a buffer, with bit indices and sector "
                         f"numbers folded.")
    excerpt += table(group_rows[:LISTED] or [["none", "0", "0", "0.000"]],
                     ["Net group", "Cells", "Area um2", "Power mW"]) + [""]
    if branch_rows:
        excerpt += ["Clock padding", "~~~~~~~~~~~~~", ""]
        excerpt += paragraph(f"The {min(LISTED, len(branch_rows))} branches of highest padding power, of "
                             f"{len(branch_rows)}.")
        excerpt += table(branch_rows[:LISTED], ["Level", "Branch", "Cells", "Area um2", "Power mW"]) + [""]
    with open(args.excerpt, "w") as stream:
        stream.write("\n".join(excerpt))
    print(f"power kinds: wrote {args.report} and {args.excerpt}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
