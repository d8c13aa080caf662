#!/usr/bin/env python3
"""Placed cells by kind"""

import argparse
import collections
import csv
import os
import re
import sys
import textwrap

from check_hold_buffers import DELAY_MASTER, HOLD_NAME
from flat_clocks import name_run, paragraph, table

LEVELS = ("gdr_chain", "gdr_top")
COPIES = {"gdr_chain": 4, "gdr_top": 1}
PLACED = {"PLACED", "FIRM", "LOCKED", "COVER"}
KINDS = (
    ("logic", "cells of the synthesized netlist by instance name, scan flops included, since they keep the names"),
    ("rebuilt logic", "other combinational cells with every input connected, which timing repair rebuilt"),
    ("scan", "latches that synthesis did not make on a path into a scan input (the lockup latch)"),
    ("clock tree", "buffers that carry the clock (root, trunk, taps and trees)"),
    ("clock gates", "integrated clock gates on the clock network"),
    ("clock padding", "delay cells on the clock network, and its buffers whose one load is a clock cell within 40 um"),
    ("hold buffers", "buffers named holdN by hold repair, and delay cells off the clock network"),
    ("repair buffers", "other buffers and inverters that synthesis did not make, port buffers included"),
    ("tie cells", "tie cells that synthesis did not make, one per load"),
    ("spare cells", "spare clusters, their gates, leaves and padding, free or taken by a change, by name"),
    ("tap cells", "well taps"),
    ("antenna diodes", "antenna diodes"),
    ("macros", "SRAMs"),
    ("partitions", "instances of the partition"),
)
EXCLUDED = (("fill", "fill cells"), ("decap", "decoupling capacitors"))

# Units of the top by instance name, the first match claiming the instance
UNITS = (
    ("sector inputs", r"^u_sector\d+\.u_input\.", "u_sectorK.u_input"),
    ("event buffers", r"^u_sector\d+\.u_(buffer|ram)\.", "u_sectorK.u_buffer, u_sectorK.u_ram"),
    ("replays", r"^u_sector\d+\.u_replay\.", "u_sectorK.u_replay"),
    ("FIFOs", r"^u_sector\d+\.u_fifo\.", "u_sectorK.u_fifo"),
    ("merger and output stage", r"^u_merger\.", "u_merger"),
    ("counters", r"^u_counters\.", "u_counters"),
    ("registers", r"^u_registers\.", "u_registers"),
    ("clock and reset", r"^u_clock_reset\.", "u_clock_reset"),
    ("spare cells", r"^spare_", "spare_N_KIND_I, spare_clock_N"),
    ("rest", r"^scan_lockup_\d+$", "scan_lockup_N"),
)
CLOCK_TREE = "clock tree"
REST = "rest"
REPEATERS = ("buffer", "inverter", "delay")
# Scan stitching and scan enables say nothing of the function a cell serves.
SCAN_PINS = ("SCD", "SCE")


def read_synthesis(path):
    """Instance names of a synthesized netlist."""
    names = set()
    with open(path) as stream:
        for line in stream:
            found = re.match(r"^\s*(sky130_\w+|gdr_chain)\s+(\\?\S+)\s*\(", line)
            if found:
                names.add(found[2].replace("\\", ""))
    if not names:
        raise ValueError(f"{path}: no cells")
    return names


def read_nets(path):
    """Loads of each instance's outputs {instance: [pin]} and drivers of its inputs {instance: {pin: driver}}."""
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(dict)
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path}: no nets")
    for row in rows:
        if None in row.values() or len(row) != 3:
            raise ValueError(f"{path}: unparsed line for net {row.get('net')}")
        sinks = [] if row["loads"] == "-" else row["loads"].split(" ")
        driver = row["driver"]
        if driver != "-" and not driver.startswith("port:"):
            loads[driver.replace("\\", "").rsplit("/", 1)[0]] += sinks
        for sink in sinks:
            if not sink.startswith("port:"):
                instance, pin = sink.replace("\\", "").rsplit("/", 1)
                drivers[instance][pin] = driver
    return loads, drivers


def claim(name, patterns):
    """The unit of the first (unit, pattern) whose pattern matches an instance name, or None."""
    for unit, pattern in patterns:
        if pattern.search(name):
            return unit
    return None


def attribute(cells, nets, table):
    """{instance: unit} of every standard cell by a table of (unit, pattern, ...), and unclaimed registers."""
    loads, drivers = nets
    patterns = [(row[0], re.compile(row[1])) for row in table]
    named = {name: claim(name, patterns) for name in cells}
    order = {row[0]: index for index, row in enumerate(table)}
    forward_memo = {}

    def load_units(name):
        found = forward_memo.get(name)
        if found is not None:
            return found
        forward_memo[name] = {}
        total, count = collections.Counter(), 0
        for load in loads.get(name, ()):
            if load.startswith("port:"):
                continue
            instance, pin = load.replace("\\", "").rsplit("/", 1)
            if pin in SCAN_PINS or instance not in cells or cells[instance]["function"] == "partition":
                continue
            if named[instance]:
                total[named[instance]] += 1
                count += 1
                continue
            if cells[instance]["clock_role"] != "-" or cells[instance]["function"] == "macro":
                continue
            below = load_units(instance)
            if below:
                total.update(below)
                count += 1
        forward_memo[name] = {unit: weight / count for unit, weight in total.items()} if count else {}
        return forward_memo[name]

    def leading(weights):
        return max(weights, key=lambda unit: (weights[unit], -order[unit])) if weights else None

    def driver_unit(name):
        seen = set()
        while name not in seen:
            seen.add(name)
            driver = drivers.get(name, {}).get("A", "-")
            if driver == "-" or driver.startswith("port:"):
                return None
            instance = driver.replace("\\", "").rsplit("/", 1)[0]
            row = cells[instance]
            if row["function"] == "partition":
                return None
            if named[instance]:
                return named[instance]
            if row["clock_role"] != "-" or row["function"] == "macro":
                return None
            if row["function"] not in REPEATERS:
                return leading(load_units(instance))
            name = instance
        return None

    clock_memo = {}

    def clock_units(name):
        found = clock_memo.get(name)
        if found is not None:
            return found
        clock_memo[name] = set()
        found = set()
        for load in loads.get(name, ()):
            if load.startswith("port:"):
                continue
            instance = load.replace("\\", "").rsplit("/", 1)[0]
            row = cells.get(instance)
            if row is None:
                continue
            if row["function"] == "partition":
                found.add(CLOCK_TREE)
            elif row["clock_role"] != "-":
                found |= clock_units(instance)
            elif row["function"] in ("flop", "latch", "macro") and named[instance]:
                found.add(named[instance])
        clock_memo[name] = found
        return found

    # Give each cell its unit
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    units, failures = {}, []
    for name, row in cells.items():
        function = row["function"]
        if row["class"] in ("CORE_SPACER", "CORE_WELLTAP") or function in ("macro", "partition"):
            continue
        if function in ("flop", "latch"):
            if named[name]:
                units[name] = named[name]
            else:
                failures.append(f"{name} ({row['master']}) is a register that no row claims")
        elif row["clock_role"] != "-":
            clocked = clock_units(name)
            if function == "gate" and named[name]:
                units[name] = named[name]
            else:
                units[name] = clocked.pop() if len(clocked) == 1 else CLOCK_TREE
        elif named[name]:
            units[name] = named[name]
        elif function in REPEATERS:
            units[name] = driver_unit(name) or leading(load_units(name)) or REST
        else:
            units[name] = leading(load_units(name)) or driver_unit(name) or REST
    return units, failures


def count_units(folder, failures):
    """{unit: [flops, flop area, cells, cell area]} of the top, and its cell area."""
    path = os.path.join(folder, "gdr_top", "instances.tsv")
    with open(path, newline="") as stream:
        cells = {row["instance"].replace("\\", ""): row for row in csv.DictReader(stream, delimiter="\t")}
    nets = read_nets(os.path.join(folder, "gdr_top", "nets.tsv"))
    units, unclaimed = attribute(cells, nets, UNITS)
    failures += [f"gdr_top: {failure}" for failure in unclaimed]
    counts = {}
    for name, unit in units.items():
        row = cells[name]
        entry = counts.setdefault(unit, [0, 0.0, 0, 0.0])
        area = float(row["area_um2"])
        if row["function"] in ("flop", "latch"):
            entry[0] += 1
            entry[1] += area
        entry[2] += 1
        entry[3] += area
    return counts, sum(entry[3] for entry in counts.values())


def unit_rows(counts, total):
    rows = []
    for unit in [row[0] for row in UNITS if row[0] != REST] + [CLOCK_TREE, REST]:
        flops, flop_area, cells, area = counts.get(unit, [0, 0.0, 0, 0.0])
        rows.append([unit, f"{flops:,}", f"{flop_area:,.0f}", f"{cells:,}", f"{area:,.0f}",
                     f"{100 * area / total:.1f}"])
    sums = [sum(entry[index] for entry in counts.values()) for index in range(3)]
    rows.append(["total", f"{sums[0]:,}", f"{sums[1]:,.0f}", f"{sums[2]:,}", f"{total:,.0f}", "100.0"])
    return rows


UNIT_HEADINGS = ["Unit", "Flops", "Flop um2", "Cells", "Cell um2", "Share %"]


SPARE_NAME = re.compile(r"^spare_")


def kind_of(row, synthesized):
    """The kind of one instance, or None where it fits no kind."""
    name = row["instance"].replace("\\", "")
    function = row["function"]
    if row["class"] == "CORE_SPACER":
        return "decap" if "decap" in row["master"] else "fill"
    if row["class"] == "CORE_WELLTAP":
        return "tap cells"
    if SPARE_NAME.match(name.rsplit("/", 1)[-1]):
        return "spare cells"
    if row["class"] == "CORE_ANTENNACELL":
        return "antenna diodes"
    if function == "macro":
        return "macros"
    if function == "partition":
        return "partitions"
    if row["clock_role"] != "-":
        if function == "gate":
            return "clock gates"
        return "clock padding" if row["clock_role"] == "padding" else "clock tree"
    if name in synthesized:
        return "logic"
    if function == "logic" and row["open_inputs"] == "0":
        return "rebuilt logic"
    if function == "latch" and row["scan_path"] == "1":
        return "scan"
    if function in ("buffer", "inverter", "delay") and (HOLD_NAME.search(name) or DELAY_MASTER.search(row["master"])):
        return "hold buffers"
    if function in ("buffer", "inverter"):
        return "repair buffers"
    if function == "tie":
        return "tie cells"
    return None


def count_level(level, folder, synthesized, failures):
    """{kind: [count, area]} of a level, with the number of synthesized cells still placed."""
    counts = {}
    kept = set()
    ports = 0
    flops = 0
    path = os.path.join(folder, level, "instances.tsv")
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path}: no instances")
    for row in rows:
        if None in row.values() or len(row) != 14:
            raise ValueError(f"{path}: unparsed line for {row.get('instance')}")
        if row["status"] not in PLACED:
            failures.append(f"{level}: {row['instance']} ({row['master']}) is not placed")
            continue
        kind = kind_of(row, synthesized)
        if kind is None:
            failures.append(f"{level}: {row['instance']} ({row['master']}, {row['function']}) fits no kind")
            continue
        entry = counts.setdefault(kind, [0, 0.0])
        entry[0] += 1
        entry[1] += float(row["area_um2"])
        name = row["instance"].replace("\\", "")
        if name in synthesized:
            kept.add(name)
        ports += kind == "repair buffers" and row["port"] == "1"
        flops += kind == "logic" and row["function"] == "flop"
    return counts, len(kept), ports, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", default="build/checks/cells", help="the cell sessions of both levels")
    parser.add_argument("--synth", action="append", metavar="LEVEL=NETLIST",
                        help="a level's synthesized netlist; default build/LEVEL/synth.v")
    parser.add_argument("--report", default="build/checks/cell_kinds.txt")
    parser.add_argument("--doc", help="document to write when the check passes (doc/cell_counts.rst)")
    parser.add_argument("--run", default="local",
                        help="name of the run: its commit is the run record's, or HEAD of a tree without changes")
    parser.add_argument("--title", default="Gustine-DR cell counts", help="the document's title")
    args = parser.parse_args()
    netlists = dict(item.split("=", 1) for item in args.synth or [])

    lines = []
    failures = []
    commit = name_run(args.run, failures)
    results = {}

    def say(text=""):
        print(text)
        lines.append(text)

    # Count each level
    for level in LEVELS:
        try:
            with open(os.path.join(args.cells, level, "source.txt")) as stream:
                database = stream.read().strip()
            netlist = netlists.get(level, f"build/{level}/synth.v")
            synthesized = read_synthesis(netlist)
            counts, kept, ports, flops = count_level(level, args.cells, synthesized, failures)
        except (OSError, ValueError) as error:
            failures.append(f"{level}: {error}")
            continue
        results[level] = (database, netlist, counts, len(synthesized), kept, ports, flops)
        print(f"cell kinds: {level} from {database}, {sum(entry[0] for entry in counts.values())} instances")

    say(f"Placed cells by kind, run {args.run} at commit {commit or 'unknown'}")
    for level, (database, netlist, counts, synthesized, kept, ports, flops) in results.items():
        say()
        say(f"{level} ({database}; synthesis {netlist})")
        rows = [[kind, counts.get(kind, [0])[0], f"{counts.get(kind, [0, 0.0])[1]:,.1f}"] for kind, _ in KINDS]
        rows.append(["total", sum(row[1] for row in rows), f"{sum(counts.get(kind, [0, 0.0])[1] for kind, _ in KINDS):,.1f}"])
        rows += [[kind, counts.get(kind, [0])[0], f"{counts.get(kind, [0, 0.0])[1]:,.1f}"] for kind, _ in EXCLUDED]
        for line in table(rows, ["Kind", "Cells", "Area (um2)"]):
            say(line)
        say(f"synthesis made {synthesized} instances, of which {kept} are placed and {synthesized - kept} were "
            f"removed by repair")
        say(f"logic holds {flops} flops, and {ports} of the repair buffers are port buffers")

    if len(results) == len(LEVELS):
        say()
        say("flat, the top and four copies of the partition:")
        for kind, _ in KINDS:
            if kind == "partitions":
                continue
            count = sum(COPIES[level] * results[level][2].get(kind, [0])[0] for level in LEVELS)
            area = sum(COPIES[level] * results[level][2].get(kind, [0, 0.0])[1] for level in LEVELS)
            say(f"  {kind:16} {count:8d} {area:14,.1f} um2")

    # Flops and cells of the top by unit
    units = None
    if "gdr_top" in results:
        try:
            units = count_units(args.cells, failures)
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"gdr_top units: {error}")
    if units:
        print(f"cell kinds: gdr_top by unit, {sum(entry[2] for entry in units[0].values())} cells")
        say()
        say("gdr_top by unit")
        for line in table(unit_rows(*units), UNIT_HEADINGS):
            say(line)

    for failure in failures:
        say(f"FAIL {failure}")
    say("cell kinds: " + ("FAIL" if failures else "PASS"))
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    if args.doc and not failures:
        with open(args.doc, "w") as stream:
            stream.write(document(results, units, args.run, commit, args.title))
        print(f"cell kinds: wrote {args.doc}")
    elif args.doc:
        print(f"cell kinds: {args.doc} left as it was, because the check failed")
    sys.exit(1 if failures else 0)


def document(results, units, run, commit, title):
    text = [f".. Generated by scripts/cell_kinds.py (make cell-kinds) from run {run} at commit {commit}.", "",
            title, "=" * len(title), ""]
    text += paragraph("The partition gdr_chain is placed four times in gdr_top. The tables count the placed "
                      "instances of each level's routed database by kind. Fill cells and decoupling "
                      "capacitors are counted apart and left out of the total, and the flat column counts the "
                      "top once and the partition four times.")
    rows = []
    for kind, _ in KINDS + EXCLUDED:
        if kind == "fill":
            rows.append(["total"] + [f"{sum(results[level][2].get(name, [0])[0] for name, _ in KINDS):,}"
                                     for level in LEVELS] + [""])
        counts = [results[level][2].get(kind, [0])[0] for level in LEVELS]
        flat = "" if kind == "partitions" else f"{sum(COPIES[level] * count for level, count in zip(LEVELS, counts)):,}"
        rows.append([kind] + [f"{count:,}" for count in counts] + [flat])
    totals = [sum(results[level][2].get(name, [0])[0] for name, _ in KINDS if name != "partitions") for level in LEVELS]
    rows[len(KINDS)][-1] = f"{sum(COPIES[level] * total for level, total in zip(LEVELS, totals)):,}"
    text += ["Counts", "------", ""] + table(rows, ["Kind", "gdr_chain", "gdr_top", "Flat"]) + [""]

    rows = []
    for kind, _ in KINDS + EXCLUDED:
        if kind == "fill":
            areas = [sum(results[level][2].get(name, [0, 0.0])[1] for name, _ in KINDS) for level in LEVELS]
            flat = sum(COPIES[level] * results[level][2].get(name, [0, 0.0])[1] for level in LEVELS
                       for name, _ in KINDS if name != "partitions")
            rows.append(["total"] + [f"{area:,.0f}" for area in areas] + [f"{flat:,.0f}"])
        areas = [results[level][2].get(kind, [0, 0.0])[1] for level in LEVELS]
        flat = "" if kind == "partitions" else f"{sum(COPIES[level] * area for level, area in zip(LEVELS, areas)):,.0f}"
        rows.append([kind] + [f"{area:,.0f}" for area in areas] + [flat])
    text += ["Area", "----", ""]
    text += paragraph("Areas are the cells' footprints in um2. The flat column leaves out the partitions' "
                      "footprint at the top, since their cells are counted in the partition.")
    text += table(rows, ["Kind", "gdr_chain", "gdr_top", "Flat"]) + [""]

    text += ["Synthesis", "---------", ""]
    rows = []
    for level in LEVELS:
        _, netlist, counts, synthesized, kept, ports, flops = results[level]
        rows.append([level, f"{synthesized:,}", f"{kept:,}", f"{synthesized - kept:,}", f"{flops:,}", f"{ports:,}"])
    text += paragraph("Synthesis counts the instances of each level's synthesized netlist, macros and "
                      "partitions included. The cells that timing repair rebuilt replace the removed ones.")
    text += table(rows, ["Level", "Synthesized", "Placed", "Removed", "Flops", "Port buffers"]) + [""]

    counts, total = units
    flops = sum(entry[0] for entry in counts.values())
    flop_area = sum(entry[1] for entry in counts.values())
    text += ["Units of the top", "----------------", ""]
    text += paragraph(f"The top's {flops:,} flops take {flop_area:,.0f} um2, {100 * flop_area / total:.0f}% of its "
                      f"{total:,.0f} um2 of standard cells (taps, fill and decoupling cells left out). The table "
                      f"gives each unit's flops and all of its cells, and the scan lockup latch counts with the "
                      f"flops.")
    text += table(unit_rows(counts, total), UNIT_HEADINGS) + [""]
    text += paragraph("Synthesis flattens the top but for the output stage, so only registers, clock gates, "
                      "SRAMs and the output stage's cells keep the names of their unit. Every other cell is "
                      "given a unit by its nets:")
    rules = ("A buffer, inverter or delay cell belongs to the first driver behind it that is not one of them.",
             "Other logic belongs to the unit that most of its loads lead to, through unnamed cells, with scan "
             "pins and partition pins left out.",
             "A clock cell belongs to the unit whose registers and SRAMs it clocks, or to the clock tree where "
             "it clocks more than one unit or a partition.",
             "A cell that reaches no named cell by its own rule takes the other rule, and else falls to the rest, "
             "which also holds the scan-enable and scan-input buffers and the antenna diodes.")
    for rule in rules:
        text += textwrap.wrap(rule, width=96, initial_indent="* ", subsequent_indent="  ")
    text += [""]
    text += paragraph("Note that logic between two units counts with the unit that it feeds, so the "
                      "multiplexers that read the FIFOs count with the merger. A register that no unit claims "
                      "fails the check.")
    text += table([[unit, "``" + names.replace(", ", "``, ``") + "``"] for unit, _, names in UNITS],
                  ["Unit", "Instances"]) + [""]

    text += ["How cells are sorted", "--------------------", ""]
    text += paragraph("Fill, decoupling, tap and antenna cells, macros and partitions are known by their cell. "
                      "The clock network is traced next, from the ``clk`` port through buffers, inverters, "
                      "delay cells and clock gates, so a clock gate counts as a clock gate although synthesis "
                      "made it. The other kinds follow in the order of the table. An instance that fits no "
                      "kind fails the check.")
    text += table([[kind, rule] for kind, rule in KINDS], ["Kind", "Rule"]) + [""]
    return "\n".join(text)


if __name__ == "__main__":
    main()
