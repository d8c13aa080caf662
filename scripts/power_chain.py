#!/usr/bin/env python3
"""Partition power by kind and by register group"""

import argparse
import os
import sys

from cell_kinds import CLOCK_TREE, COPIES, PLACED, REST, attribute, read_nets, read_synthesis
from flat_clocks import name_run, paragraph, plain, table
from power_kinds import CLOCK_ROLES, KINDS, SIGNOFF_TOLERANCE, mw, power_kind, read_signoff, read_table, um2

# Register groups of the partition by register name, the first match claiming the register
STAGE = r"^g_stage\[\d+\]\.u_stage\."
GROUPS = (
    ("passing words", STAGE + r"slot_word\[\d+\]\$", "slot_word"),
    ("passing flags", STAGE + r"slot_(track|end|train|last)\$", "slot_track, slot_end, slot_train, slot_last"),
    ("kept words", STAGE + r"kept_word\[\d+\]\$", "kept_word"),
    ("kept flags", STAGE + r"(kept_valid|drain)\$", "kept_valid, drain"),
    ("chain inputs", r"^(stall_q|threshold_q\[\d+\])\$", "stall_q, threshold_q"),
    ("chain output", r"^(kept_data\[\d+\]|kept_valid|kept_last|overflow)\$",
     "kept_data, kept_valid, kept_last, overflow"),
    ("spare flops", r"^spare_\d+_flop_\d+$", "spare_N_flop_I"),
)
TRACKS = (
    ("passing track", ("passing words", "passing flags")),
    ("kept track", ("kept words", "kept flags")),
    ("stage flags", ("passing flags", "kept flags")),
)
CLOCK_KINDS = ("clock tree", "clock padding", "clock gates")
LEVEL = "gdr_chain"


def new_group():
    return {"registers": 0, "area": 0.0, "register": 0.0, "clock": 0.0, "other": 0.0}


def clock_shares(name, unit, cells, units, loads):
    """{group: share} of a clock cell's power.

    A clock-tree cell that drives the clock pins of several groups is shared among them by the pins
    it drives, and its loads on other clock cells stay with the clock tree.
    """
    if unit != CLOCK_TREE:
        return {unit: 1.0}
    counts = {}
    for load in loads.get(name, ()):
        if load.startswith("port:"):
            continue
        instance = plain(load).rsplit("/", 1)[0]
        target = units.get(instance) if cells[instance]["function"] in ("flop", "latch") else CLOCK_TREE
        counts[target] = counts.get(target, 0) + 1
    total = sum(counts.values())
    return {target: count / total for target, count in counts.items()} if total else {CLOCK_TREE: 1.0}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="the partition's cell session, with instances.tsv and nets.tsv")
    parser.add_argument("--synth", required=True, help="the partition's synthesized netlist")
    parser.add_argument("--signoff", required=True, help="the partition's sign-off folder")
    parser.add_argument("--report", required=True)
    parser.add_argument("--excerpt", required=True, help="tables for a run record")
    parser.add_argument("--run", default="local")
    args = parser.parse_args()

    lines, failures = [], []

    def say(text=""):
        print(text)
        lines.append(text)

    def finish():
        for failure in failures:
            say(f"FAIL {failure}")
        say("power chain: " + ("FAIL" if failures else "PASS"))
        os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        if failures:
            sys.exit(1)

    # Read the cell session, the netlist and sign-off's power
    try:
        rows = read_table(os.path.join(args.cells, "instances.tsv"), 14)
        cells = {plain(row["instance"]): row for row in rows}
        with open(os.path.join(args.cells, "source.txt")) as stream:
            database = stream.read().strip()
        nets = read_nets(os.path.join(args.cells, "nets.tsv"))
        synthesized = read_synthesis(args.synth)
        power, figures = read_signoff(args.signoff)
    except (OSError, ValueError) as error:
        failures.append(f"{LEVEL}: {error}")
        finish()
    print(f"power chain: {LEVEL} from {database}, {len(cells)} instances, {len(power)} with power")

    # Sort by kind
    kinds, totals, roles = {}, {}, {}
    for name, row in cells.items():
        if row["status"] not in PLACED:
            failures.append(f"{LEVEL}: {name} ({row['master']}) is not placed")
            continue
        kind = power_kind(row, synthesized)
        if kind is None:
            failures.append(f"{LEVEL}: {name} ({row['master']}, {row['function']}) fits no kind")
            continue
        if name not in power:
            failures.append(f"{LEVEL}: {name} ({row['master']}) has no power in {args.signoff}")
            continue
        kinds[name] = kind
        entry = totals.setdefault(kind, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += float(row["area_um2"])
        entry[2] += power[name][1]
        if kind == "clock tree":
            entry = roles.setdefault(row["clock_role"], [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += float(row["area_um2"])
            entry[2] += power[name][1]
    for name, (cell, _) in power.items():
        if name not in cells:
            failures.append(f"{LEVEL}: {name} ({cell}) has power but is not in the cell session")
    if "SRAMs" in totals or "partitions" in totals:
        failures.append(f"{LEVEL}: the partition holds macros or partitions, which this breakdown leaves out")
    if failures:
        finish()

    cell_power = sum(totals.get(kind, [0, 0.0, 0.0])[2] for kind in KINDS)
    signoff_power = (figures["power_mw"] - figures["macro_power_mw"]) / 1e3
    if abs(cell_power - signoff_power) > SIGNOFF_TOLERANCE * signoff_power:
        failures.append(f"{LEVEL}: the kinds add up to {mw(cell_power)} mW, sign-off gives {mw(signoff_power)} mW")

    # Sort by register group
    units, unclaimed = attribute(cells, nets, GROUPS)
    failures += [f"{LEVEL}: {failure}" for failure in unclaimed]
    groups = {}
    for name, unit in units.items():
        kind = kinds[name]
        watts = power[name][1]
        if kind == "registers":
            entry = groups.setdefault(unit, new_group())
            entry["registers"] += 1
            entry["area"] += float(cells[name]["area_um2"])
            entry["register"] += watts
        elif kind in CLOCK_KINDS:
            for share_unit, share in clock_shares(name, unit, cells, units, nets[0]).items():
                groups.setdefault(share_unit, new_group())["clock"] += share * watts
        else:
            groups.setdefault(unit, new_group())["other"] += watts
    grouped = sum(entry["register"] + entry["clock"] + entry["other"] for entry in groups.values())
    if abs(grouped - cell_power) > SIGNOFF_TOLERANCE * cell_power:
        failures.append(f"{LEVEL}: the groups add up to {mw(grouped)} mW, the kinds to {mw(cell_power)} mW")

    # Power by kind
    commit = name_run(args.run, failures)
    say(f"Partition power by kind and register group, run {args.run} at commit {commit or 'unknown'}, "
        f"sign-off's workload activity")
    say(f"{LEVEL}: {database}, sign-off {args.signoff}")
    say()
    def kind_row(label, count, area, watts):
        return [label, f"{count:,}", um2(area), mw(watts), f"{100 * watts / cell_power:.1f}"]

    kind_rows = []
    for kind in KINDS:
        kind_rows.append(kind_row(kind, *totals.get(kind, [0, 0.0, 0.0])))
        if kind == "clock tree":
            kind_rows += [kind_row(f"  {role}", *roles[role]) for role in CLOCK_ROLES if role in roles]
    kind_rows.append(["total", f"{sum(totals.get(kind, [0])[0] for kind in KINDS):,}",
                      um2(sum(totals.get(kind, [0, 0.0])[1] for kind in KINDS)), mw(cell_power), "100.0"])
    kind_table = table(kind_rows, ["Kind", "Cells", "Area um2", "Power mW", "Share %"])
    for line in kind_table:
        say(line)
    fill = totals.get("fill", [0])[0]
    say(f"{LEVEL}: {mw(cell_power)} mW by kind, sign-off {mw(signoff_power)} mW (power_mw less macro_power_mw); "
        f"the {fill:,} fill cells are left out")

    # Power by register group
    say()
    group_rows = []
    for unit in [row[0] for row in GROUPS] + [CLOCK_TREE, REST]:
        entry = groups.get(unit, new_group())
        watts = entry["register"] + entry["clock"] + entry["other"]
        group_rows.append([unit, f"{entry['registers']:,}", um2(entry["area"]), mw(entry["register"]),
                           mw(entry["clock"]), mw(entry["other"]), mw(watts), f"{100 * watts / cell_power:.1f}"])
    group_rows.append(["total", f"{sum(entry['registers'] for entry in groups.values()):,}",
                       um2(sum(entry["area"] for entry in groups.values())),
                       mw(sum(entry["register"] for entry in groups.values())),
                       mw(sum(entry["clock"] for entry in groups.values())),
                       mw(sum(entry["other"] for entry in groups.values())), mw(grouped), "100.0"])
    group_table = table(group_rows, ["Group", "Registers", "Register um2", "Registers mW", "Clock mW", "Other mW",
                                     "Total mW", "Share %"])
    for line in group_table:
        say(line)
    track_lines = []
    for track, members in TRACKS:
        watts = sum(sum(groups.get(unit, {}).get(part, 0.0) for part in ("register", "clock", "other"))
                    for unit in members)
        registers = sum(groups.get(unit, {}).get("registers", 0) for unit in members)
        track_lines.append(f"The {registers:,} registers of the {track} ({' and '.join(members)}) and the cells "
                           f"given to them take {mw(watts)} mW ({100 * watts / cell_power:.1f}%).")
    for line in track_lines:
        say(line)

    # Tables for the run record
    copies = COPIES[LEVEL]
    excerpt = ["Partition power by kind", "~~~~~~~~~~~~~~~~~~~~~~~", ""]
    excerpt += paragraph(f"Sign-off's power of each standard cell of the partition at tt_025C_1v80, with the "
                         f"partition's activity in the block's workload, added up by cell kind. Sign-off gives "
                         f"{mw(signoff_power)} mW for the same cells, and the block counts {copies} times that.")
    excerpt += kind_table + [""]
    excerpt += ["Partition power by register group", "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~", ""]
    excerpt += paragraph("Registers belong to a group by name. Clock gates, clock buffers and padding belong to "
                         "the group whose registers they clock. A clock buffer that clocks more than one group is "
                         "shared by the register clock pins that it drives, and the rest of its power, on clock "
                         "pins of other clock cells, stays with the clock tree. Logic belongs to the group that "
                         "most of its loads lead to, and buffers to the first driver behind them that is not a "
                         "buffer. The other column holds logic, buffers and tie cells.")
    excerpt += group_table + [""]
    excerpt += table([[unit, "``" + names.replace(", ", "``, ``") + "``"] for unit, _, names in GROUPS],
                     ["Group", "Registers"]) + [""]
    excerpt += paragraph(" ".join(track_lines))
    os.makedirs(os.path.dirname(args.excerpt) or ".", exist_ok=True)
    with open(args.excerpt, "w") as stream:
        stream.write("\n".join(excerpt))
    print(f"power chain: wrote {args.report} and {args.excerpt}")
    finish()


if __name__ == "__main__":
    main()
