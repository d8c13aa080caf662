#!/usr/bin/env python3
"""Gated registers' distance from their clock gates"""

import argparse
import csv
import math
import os
import re
import sys

from flat_clocks import name_run, table

LEVELS = ("gdr_chain", "gdr_top")
INSTANCE_COLUMNS = ["instance", "master", "class", "function", "area_um2", "x_um", "y_um", "status", "clock_role",
                    "output_net", "loads", "scan_path", "port", "open_inputs"]
NET_COLUMNS = ["net", "driver", "loads"]
REPEATERS = ("buffer", "inverter", "delay")
REGISTERS = ("flop", "latch")
PERCENTILES = (50, 90, 99)

# Kinds of gate by instance name, the first match claiming the gate
GATE_KINDS = (
    ("FIFO entry", r"^u_sector\d+\.u_fifo\.g_entry\["),
    ("buffer end queue", r"^u_sector\d+\.u_buffer\.g_end\["),
    ("replay", r"^u_sector\d+\.u_replay\."),
    ("sector input", r"^u_sector\d+\.u_input\."),
    ("merger output", r"^u_merger\."),
    ("counters", r"^u_counters\."),
    ("registers", r"^u_registers\."),
    ("register clock", r"^u_clock_reset\."),
    ("stage slot", r"^g_stage\[\d+\]\.u_stage\.u_slot_gate\."),
    ("stage kept", r"^g_stage\[\d+\]\.u_stage\.u_kept_gate\."),
    ("partition output", r"^u_output_gate\."),
    ("spare", r"^spare_clock_\d+$"),
)
OTHER_KIND = "other"


def plain(name):
    return name.replace("\\", "")


def read_rows(path, columns):
    """Rows of a cell session's table as dicts, each checked against the header."""
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t", quoting=csv.QUOTE_NONE)
        header = next(reader, None)
        if header is None:
            raise ValueError(f"{path}: empty")
        if header != columns:
            raise ValueError(f"{path}: unparsed header '{' '.join(header)}'")
        rows = []
        for fields in reader:
            if len(fields) != len(columns) or "" in fields:
                raise ValueError(f"{path}: line {reader.line_num}: unparsed line '{' '.join(fields)[:80]}'")
            rows.append(dict(zip(columns, fields)))
    if not rows:
        raise ValueError(f"{path}: no rows below the header")
    return rows


def read_level(folder, level):
    """Cells {instance: (function, x, y)}, loads {driver pin: [load pins]} and the database of one level."""
    path = os.path.join(folder, level, "instances.tsv")
    cells = {}
    for row in read_rows(path, INSTANCE_COLUMNS):
        try:
            position = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            raise ValueError(f"{path}: unparsed position of {row['instance']}") from None
        cells[plain(row["instance"])] = (row["function"], *position)

    path = os.path.join(folder, level, "nets.tsv")
    loads = {}
    for row in read_rows(path, NET_COLUMNS):
        driver = plain(row["driver"])
        if driver == "-" or driver.startswith("port:"):
            continue
        if driver in loads:
            raise ValueError(f"{path}: {driver} drives two nets")
        loads[driver] = [] if row["loads"] == "-" else plain(row["loads"]).split(" ")

    with open(os.path.join(folder, level, "source.txt")) as stream:
        database = stream.read().strip()
    return cells, loads, database


def gate_kind(name):
    for kind, pattern in GATE_KINDS:
        if re.search(pattern, name):
            return kind
    return OTHER_KIND


def output_pins(loads):
    """Driver pins of each instance."""
    outputs = {}
    for pin in loads:
        instance, _ = pin.rsplit("/", 1)
        outputs.setdefault(instance, []).append(pin)
    return outputs


def trace_gate(gate, cells, loads, outputs):
    """Registers that a gate clocks through repeaters, and the gates behind it."""
    registers = []
    inner_gates = []
    seen = {gate}
    pending = list(outputs.get(gate, []))
    if not pending:
        raise ValueError(f"{gate} drives no net")
    while pending:
        for load in loads[pending.pop()]:
            if load.startswith("port:"):
                continue
            instance, pin = load.rsplit("/", 1)
            if instance not in cells:
                raise ValueError(f"{load} on {gate}'s clock is not in instances.tsv")
            function = cells[instance][0]
            if function in REPEATERS and pin == "A" or function == "gate" and pin == "CLK":
                if instance in seen:
                    raise ValueError(f"{instance} is reached twice from {gate}")
                seen.add(instance)
                if function == "gate":
                    inner_gates.append(instance)
                else:
                    pending += outputs.get(instance, [])
            elif function in REGISTERS:
                registers.append(instance)
    return registers, inner_gates


def measure_level(folder, level):
    """Every clock gate of a level with its registers' distances."""
    cells, loads, database = read_level(folder, level)
    outputs = output_pins(loads)
    gates = []
    for name, (function, gate_x, gate_y) in sorted(cells.items()):
        if function != "gate":
            continue
        registers, inner_gates = trace_gate(name, cells, loads, outputs)
        positions = [cells[register][1:] for register in registers]
        sum_x = sum(x for x, _ in positions)
        sum_y = sum(y for _, y in positions)
        measured = []
        for register, (x, y) in zip(registers, positions):
            # Measure from the centroid of the gate's other registers
            others = len(registers) - 1
            if others:
                centre_x = (sum_x - x) / others
                centre_y = (sum_y - y) / others
                from_group = abs(x - centre_x) + abs(y - centre_y)
            else:
                from_group = None
            measured.append((abs(x - gate_x) + abs(y - gate_y), from_group, register))
        measured.sort(key=lambda entry: (-entry[0], entry[2]))
        gates.append({"name": name, "kind": gate_kind(name), "registers": measured, "inner_gates": inner_gates})
    if not gates:
        raise ValueError(f"{os.path.join(folder, level, 'instances.tsv')}: no clock gates")
    return gates, database


def percentile(values, share):
    """Nearest-rank percentile of sorted values."""
    return values[max(0, math.ceil(share / 100 * len(values)) - 1)]


def farthest(gates):
    """(distance, from its group, register, gate) of a level's farthest gated register."""
    entries = [gate["registers"][0] + (gate["name"],) for gate in gates if gate["registers"]]
    return max(entries, key=lambda entry: (entry[0], entry[2])) if entries else None


def group_text(from_group):
    return "-" if from_group is None else f"{from_group:.1f} um"


def check(args):
    # Read the limits
    limits = {}
    failures = []
    for item in args.limit or []:
        level, _, value = item.partition("=")
        if level not in LEVELS:
            failures.append(f"limit '{item}' names no level of {', '.join(LEVELS)}")
            continue
        try:
            limits[level] = float(value)
        except ValueError:
            failures.append(f"limit '{item}' is not LEVEL=UM")
    for level in LEVELS:
        if level not in limits:
            failures.append(f"{level}: no limit given")
        elif limits[level] <= 0:
            failures.append(f"{level}: the limit {limits[level]:g} um is not positive")
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    say(f"Gated registers' distance from their clock gates, cell sessions in {args.cells}")
    say("Distances are Manhattan, between cell centres, to the gate and to the centroid of the gate's other")
    say("registers. Registers are the flops and latches behind a gate's repeaters, those of a gate behind it")
    say("left out. Spare gates (spare_clock_N) and their spare flops count like any other gate.")

    # Measure each level
    for level in LEVELS:
        print(f"gate distance: tracing {level}")
        try:
            gates, database = measure_level(args.cells, level)
        except (OSError, ValueError) as error:
            failures.append(f"{level}: {error}")
            continue
        limit = limits.get(level)
        distances = sorted(entry[0] for gate in gates for entry in gate["registers"])
        spares = [gate for gate in gates if gate["kind"] == "spare"]
        say()
        say(f"{level} ({database}), limit {'not given' if limit is None else f'{limit:g} um'}")
        say(f"  {len(gates)} gates ({len(spares)} spare, with {sum(len(gate['registers']) for gate in spares)} "
            f"flops), {len(distances):,} registers")
        if not distances:
            failures.append(f"{level}: no register behind any gate")
            continue
        say("  to the gate: " + ", ".join(f"{share}% {percentile(distances, share):.1f}" for share in PERCENTILES)
            + f", maximum {distances[-1]:.1f} um")
        distance, from_group, register, gate = farthest(gates)
        say(f"  farthest: {register} behind {gate}, {distance:.1f} um from it, {group_text(from_group)} from "
            "the others' centroid")
        grouped = [(entry[1], entry[2], gate["name"]) for gate in gates for entry in gate["registers"]
                   if entry[1] is not None]
        if grouped:
            from_group, register, gate = max(grouped)
            say(f"  farthest from its group: {register} behind {gate}, {from_group:.1f} um from the others' centroid")

        # Judge each gate by its farthest register
        empty = [gate["name"] for gate in gates if not gate["registers"] and not gate["inner_gates"]]
        for name in empty:
            failures.append(f"{level}: {name} clocks no register and no gate")
        if limit is None or limit <= 0:
            continue
        over = [gate for gate in gates if gate["registers"] and gate["registers"][0][0] > limit]
        say(f"  gates whose farthest register is over {limit:g} um: {len(over) or 'none'}")
        for gate in over:
            count = sum(entry[0] > limit for entry in gate["registers"])
            distance, from_group, register = gate["registers"][0]
            say(f"    {gate['name']} ({gate['kind']}, {len(gate['registers'])} registers): {count} over, "
                f"the farthest {register} at {distance:.1f} um, {group_text(from_group)} from the others' centroid")
            failures.append(f"{level}: {count} register{'s' if count > 1 else ''} of {gate['name']} over "
                            f"{limit:g} um, the farthest {register} at {distance:.1f} um")

    say()
    for failure in failures:
        say(f"FAIL {failure}")
    say("gate distance: " + ("FAIL" if failures else "PASS"))
    if args.report:
        os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 1 if failures else 0


def measure_releases(args, failures):
    """{(release, level): (gates, database)} of each --release RELEASE=CELLS."""
    results = {}
    if not args.release:
        failures.append("no --release RELEASE=CELLS given")
    for item in args.release or []:
        release, _, folder = item.partition("=")
        if not folder:
            failures.append(f"release '{item}' is not RELEASE=CELLS")
            continue
        for level in LEVELS:
            print(f"gate distance: tracing {level} of release {release}", file=sys.stderr)
            try:
                results[release, level] = measure_level(folder, level)
            except (OSError, ValueError) as error:
                failures.append(f"release {release} {level}: {error}")
    return results


def farthest_table(results):
    rows = []
    for (release, level), (gates, _) in results.items():
        found = farthest(gates)
        if found is None:
            continue
        distance, _, register, gate = found
        rows.append([release, level, f"{len(gates):,}", f"{sum(len(gate['registers']) for gate in gates):,}",
                     f"``{register}``", f"``{gate}``", f"{distance:.1f}"])
    return table(rows, ["Release", "Level", "Gates", "Registers", "Farthest register", "Its gate", "Distance (um)"])


def spread_tables(results):
    """Percentiles of each level, and the farthest register of each kind of gate."""
    rows = []
    kinds = []
    for (release, level), (gates, _) in results.items():
        distances = sorted(entry[0] for gate in gates for entry in gate["registers"])
        groups = sorted(entry[1] for gate in gates for entry in gate["registers"] if entry[1] is not None)
        if not distances:
            continue
        rows.append([release, level, f"{len(distances):,}"] + [f"{percentile(distances, share):.1f}"
                                                               for share in PERCENTILES]
                    + [f"{distances[-1]:.1f}", f"{groups[-1]:.1f}" if groups else "-"])
        for kind in [name for name, _ in GATE_KINDS] + [OTHER_KIND]:
            members = [gate for gate in gates if gate["kind"] == kind]
            found = farthest(members)
            if found is None:
                continue
            distance, from_group, register, gate = found
            group_max = max((entry[1] for member in members for entry in member["registers"]
                             if entry[1] is not None), default=None)
            kinds.append([release, level, kind, f"{len(members)}",
                          f"{sum(len(member['registers']) for member in members):,}", f"{distance:.1f}",
                          f"``{gate}``", "-" if group_max is None else f"{group_max:.1f}"])

    percentiles = table(rows, ["Release", "Level", "Registers"] + [f"{share}% (um)" for share in PERCENTILES]
                        + ["Maximum (um)", "From group, max. (um)"])
    by_kind = table(kinds, ["Release", "Level", "Kind of gate", "Gates", "Registers", "Farthest (um)", "Its gate",
                            "From group, max. (um)"])
    return percentiles, by_kind


def tables(args):
    failures = []
    commit = name_run(args.run, failures)
    results = measure_releases(args, failures)
    if failures:
        for failure in failures:
            print(f"FAIL {failure}", file=sys.stderr)
        print("gate distance table: FAIL", file=sys.stderr)
        return 1

    text = [f".. Generated by scripts/check_gate_distance.py from run {args.run} at commit {commit}.", ""]
    if args.table:
        text += farthest_table(results) + [""]
    if args.spread:
        percentiles, by_kind = spread_tables(results)
        text += percentiles + [""] + by_kind + [""]
    print("\n".join(text), end="")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", default="build/checks/cells", help="the cell sessions of both levels")
    parser.add_argument("--limit", action="append", metavar="LEVEL=UM",
                        help="a level's largest distance from a register to its gate, needed for each level")
    parser.add_argument("--report", default="build/checks/gate_distance.txt")
    parser.add_argument("--table", action="store_true",
                        help="print an RST table of each release's farthest register instead of checking")
    parser.add_argument("--spread", action="store_true",
                        help="print RST tables of each release's percentiles and kinds of gate instead of checking")
    parser.add_argument("--release", action="append", metavar="RELEASE=CELLS",
                        help="a release's cell sessions, for the tables")
    parser.add_argument("--run", default="local",
                        help="name of the run that made the cell sessions, for the tables: its commit is the run "
                             "record's, or HEAD of a tree without changes")
    args = parser.parse_args()
    sys.exit(tables(args) if args.table or args.spread else check(args))


if __name__ == "__main__":
    main()
