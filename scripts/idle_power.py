#!/usr/bin/env python3
"""Idle power of the block"""

import argparse
import collections
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import time

from flat_clocks import name_run, paragraph, plain, table
from power_kinds import fold
from scan_sim import Graph, expand, read_netlist

PARTITIONS = ("u_chain0", "u_chain1", "u_chain2", "u_chain3")
# The event buffer's SRAM; a derivative names its own in SRAM_NAME
SRAM = os.environ.get("SRAM_NAME") or "sky130_sram_1kbyte_1rw1r_32x256_8"
REGISTER = re.compile(r"__(s?e?df\w*|dl[xr]\w*)_\d+$")
MIN_COVERAGE = 0.95
LISTED = 30


# Simulation

def simulate(args):
    """Run the idle testbench on both netlists and write the window's activity of every net."""
    os.makedirs(args.work, exist_ok=True)
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")

    # Quiet the SRAM model's messages in a copy
    sram_model = os.path.join(args.work, f"{SRAM}.v")
    with open(os.path.join(kit, "sky130_sram_macros", "verilog", f"{SRAM}.v")) as source:
        text = source.read().replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
    with open(sram_model, "w") as target:
        target.write("`timescale 1ns / 1ps\n" + text)
    files = [os.path.join(kit, "sky130_fd_sc_hd", "verilog", "primitives.v"),
             os.path.join(kit, "sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v"),
             sram_model, args.chain_netlist, args.top_netlist, args.bench]
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"idle power: FAIL no {path}")
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    # Simulate reset, settling and the window
    vcd = os.path.join(args.work, "idle.vcd")
    if os.path.exists(vcd):
        os.remove(vcd)
    command = shlex.split(args.sim) + ["-f", file_list, "--top", "idle_tb", "--seed", str(args.seed),
                                       f"+vcd={os.path.abspath(vcd)}", f"+settle={args.settle}",
                                       f"+window={args.window}"]
    log = os.path.join(args.work, "sim.log")
    print(f"idle power: simulating {args.settle} cycles after reset, then a window of {args.window}, log in {log}")
    started = time.time()
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    print(f"idle power: the simulation took {time.time() - started:.0f} s")
    with open(log) as stream:
        text = stream.read()
    opened = re.search(r"idle_tb: window opens at ([\d.]+) ns", text)
    closed = re.search(r"idle_tb: window closes at ([\d.]+) ns", text)
    if status != 0 or not opened or not closed or not os.path.isfile(vcd):
        sys.exit(f"idle power: FAIL the simulation stopped (exit {status}), see {log}")
    start, end = float(opened[1]), float(closed[1])

    # Count each net's transitions in the window
    nets = read_vcd(vcd, start, end)
    unknown = sum(1 for entry in nets.values() if entry[3] > 0)
    print(f"idle power: {len(nets)} nets over {end - start:.1f} ns, {unknown} of them unknown for part of it")
    activity = os.path.join(args.work, "activity.tsv")
    with open(activity, "w") as stream:
        for name, (toggles, high, known, _) in sorted(nets.items()):
            duty = high / known if known > 0 else 0.5
            stream.write(f"{name}\t{toggles / (end - start):.6g}\t{duty:.6g}\n")
    with open(os.path.join(args.work, "window.txt"), "w") as stream:
        stream.write(f"start_ns {start}\nend_ns {end}\ncycles {args.window}\nnets {len(nets)}\nunknown {unknown}\n")

    # Registers whose output moves in the window
    toggling = registers(args.top_netlist, args.chain_netlist, nets, end - start, args.period)
    with open(os.path.join(args.work, "registers.tsv"), "w") as stream:
        stream.write("instance\tcell\tnet\ttoggles_per_cycle\tunknown\tclock_edges_per_cycle\n")
        for name, master, net, rate, unknown_share, clock in toggling:
            stream.write(f"{name}\t{master}\t{net}\t{rate:.6g}\t{unknown_share:.3g}\t{clock:.6g}\n")
    print(f"idle power: wrote {activity}, and {len(toggling)} registers to registers.tsv")
    print(f"idle power: {sum(1 for row in toggling if row[3] > 0)} registers toggle, "
          f"{sum(1 for row in toggling if row[5] > 0)} see their clock, {sum(1 for row in toggling if row[4] > 0)} "
          f"are unknown")


def read_vcd(path, start, end):
    """{net: [transitions, high ns, known ns, unknown ns]} over [start, end] ns, net names as the timer gives them."""
    scale = 1.0
    scopes, names = [], collections.defaultdict(list)
    values, since, stats = {}, {}, {}
    now = 0.0

    def settle(key, value, moment):
        old = values.get(key)
        if old == value:
            return
        entry = stats[key]
        moment = min(max(moment, start), end)
        length = moment - since[key]
        if old == "1":
            entry[1] += length
        if old in ("0", "1"):
            entry[2] += length
        else:
            entry[3] += length
        if old in ("0", "1") and value in ("0", "1") and start < moment <= end:
            entry[0] += 1
        values[key], since[key] = value, moment

    with open(path) as stream:
        for line in stream:
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                found = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", " ".join(words[1:]))
                if found:
                    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
                    scale = int(found[1]) * units[found[2]]
            elif words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], words[4].lstrip("\\")
                bits = [name] if width == 1 and (len(words) < 7 or words[5] == "$end") else []
                if not bits:
                    found = re.match(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                    msb, lsb = (int(found[1]), int(found[2])) if found else (width - 1, 0)
                    step = -1 if msb >= lsb else 1
                    bits = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                prefix = "" if scopes[-1] == "dut" else scopes[-1] + "/"
                for index, bit in enumerate(bits):
                    names[(code, index)].append(prefix + bit)
                    stats.setdefault((code, index), [0, 0.0, 0.0, 0.0])
                    since[(code, index)] = start
        widths = collections.Counter(code for code, _ in names)
        for line in stream:
            first = line[:1]
            if first == "#":
                now = int(line[1:]) * scale
            elif first and first in "01xzXZ":
                settle((line[1:].strip(), 0), first.lower(), now)
            elif first in "bB":
                value, code = line[1:].split()
                width = widths[code]
                value = value.lower()
                value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
                for index in range(width):
                    settle((code, index), value[index], now)
    for key in stats:
        settle(key, "end", end)
    nets = {}
    for key, entry in stats.items():
        for name in names[key]:
            nets[name] = entry
    return nets


def registers(top_netlist, chain_netlist, nets, span, period):
    """Every register: instance, cell, output net, transitions a cycle, unknown share and clock edges a cycle."""
    rows = []
    for netlist, module, scopes in ((top_netlist, "gdr_top", [""]),
                                    (chain_netlist, "gdr_chain", [f"{name}/" for name in PARTITIONS])):
        graph = Graph(read_netlist(netlist)[module])
        for name, master in graph.masters.items():
            if not REGISTER.search(master):
                continue
            pins = graph.pins[name]
            net = pins.get("Q", pins.get("Q_N"))
            clock = pins.get("CLK", pins.get("CLK_N", pins.get("GATE", pins.get("GATE_N"))))
            if net is None:
                continue
            for scope in scopes:
                entry = nets.get(scope + net)
                if entry is None:
                    raise ValueError(f"{scope}{net}, the output of {scope}{name}, is not in the dump")
                edges = nets.get(scope + clock, [0])[0] / 2 if clock else 0
                rows.append((scope + name, master, scope + net, entry[0] * period / span, entry[3] / span,
                             edges * period / span))
    return rows


# Sign-off's workload activity, for the same power session

def signoff_activity(args):
    """Sign-off's activity of each pin, renamed to the flat design's pin names."""
    activities = {}
    for path, scopes in ((args.top_activity, [""]), (args.chain_activity, [f"{name}/" for name in PARTITIONS])):
        pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
        table_of = {}
        with open(path) as stream:
            for line in stream:
                found = pattern.match(line.strip())
                if found:
                    table_of[found[1].replace("\\", "")] = (float(found[2]) * 1e-9, float(found[3]))
        if not table_of:
            sys.exit(f"idle power: FAIL no activities in {path}")
        netlist, module = (args.top_netlist, "gdr_top") if scopes == [""] else (args.chain_netlist, "gdr_chain")
        parsed = read_netlist(netlist)[module]
        for master, name, pins in parsed["cells"]:
            for pin in pins:
                value = table_of.get(f"{name}.{pin}")
                if value is None:
                    continue
                for scope in scopes:
                    activities[f"{scope}{name}/{pin}"] = value
        if scopes == [""]:
            for port in parsed["inputs"]:
                for bit in expand(parsed, [port]):
                    if bit in table_of:
                        activities[bit] = table_of[bit]
    with open(args.out, "w") as stream:
        for name, (density, duty) in sorted(activities.items()):
            stream.write(f"{name}\t{density:.6g}\t{duty:.6g}\n")
    print(f"idle power: {len(activities)} of sign-off's pin activities written to {args.out}")


# Report

def read_power(folder):
    """{level: {"cells": W, "macros": W, "copies": n}} and the per-partition cell power."""
    path = os.path.join(folder, "instances.tsv")
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or any(None in row.values() or len(row) != 6 for row in rows):
        raise ValueError(f"{path}: no table, or an unparsed line")
    parts = collections.Counter()
    srams = 0.0
    for row in rows:
        watts = float(row["total_w"])
        scope = row["instance"].split("/", 1)[0] if "/" in row["instance"] else "gdr_top"
        if row["cell"] == SRAM:
            srams += watts
        else:
            parts[scope] += watts
    return parts, srams


def read_groups(folder):
    """{group: W} of the session's power report."""
    groups = {}
    with open(os.path.join(folder, "power.rpt")) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro"):
                groups[words[0]] = float(words[4])
    if len(groups) != 4:
        raise ValueError(f"{folder}/power.rpt: no power groups")
    return groups


def read_coverage(folder):
    path = os.path.join(folder, "coverage.txt")
    values = {}
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 1)
            if words[0] in ("pins", "annotated"):
                values[words[0]] = int(words[1])
    if set(values) != {"pins", "annotated"} or not values["pins"]:
        raise ValueError(f"{path}: no pin counts")
    return values["annotated"], values["pins"]


def signoff_cells_mw(folders):
    """Sign-off's standard-cell power of the block: the top once and the partition four times."""
    total = 0.0
    for level, copies in (("gdr_top", 1), ("gdr_chain", len(PARTITIONS))):
        with open(os.path.join(folders[level], "report.json")) as stream:
            figures = json.load(stream)["figures"]
        total += copies * (figures["power_mw"] - figures["macro_power_mw"])
    return total


def report(args):
    lines, failures = [], []

    def say(text=""):
        print(text)
        lines.append(text)

    commit = name_run(args.run, failures)
    say(f"Idle power, run {args.run} at commit {commit or 'unknown'}")
    runs, groups = {}, {}
    for label, folder in (("idle", args.idle), ("workload", args.workload)):
        if folder is None:
            continue
        try:
            parts, srams = read_power(folder)
            annotated, pins = read_coverage(folder)
            groups[label] = read_groups(folder)
        except (OSError, ValueError) as error:
            failures.append(f"{label}: {error}")
            continue
        share = annotated / pins
        runs[label] = (parts, srams, share)
        say(f"{label}: activity on {annotated:,} of {pins:,} cell pins ({100 * share:.2f}%)")
        if share < MIN_COVERAGE:
            failures.append(f"{label}: the activity covers {100 * share:.2f}% of the cell pins, under "
                            f"{100 * MIN_COVERAGE:.0f}%")
    window = {}
    with open(os.path.join(args.work, "window.txt")) as stream:
        for line in stream:
            key, value = line.split()
            window[key] = float(value)
    say(f"window: {window['cycles']:.0f} cycles of {args.period} ns from {window['start_ns']:.1f} ns, "
        f"{window['nets']:.0f} nets, {window['unknown']:.0f} unknown for part of it")

    # Power of each level
    say()
    rows = []
    for scope in ("gdr_top",) + PARTITIONS:
        rows.append([scope] + [f"{runs[label][0].get(scope, 0.0) * 1e3:.3f}" for label in runs])
    rows.append(["block"] + [f"{sum(runs[label][0].values()) * 1e3:.3f}" for label in runs])
    rows.append(["8 SRAMs, apart"] + [f"{runs[label][1] * 1e3:.3f}" for label in runs])
    power_table = table(rows, ["Standard cells"] + [f"{label.capitalize()} mW" for label in runs])
    for line in power_table:
        say(line)
    say()
    rows = [[name] + [f"{groups[label][name] * 1e3:.3f}" for label in runs]
            for name in ("Clock", "Sequential", "Combinational", "Macro")]
    group_table = table(rows, ["Power group"] + [f"{label.capitalize()} mW" for label in runs])
    for line in group_table:
        say(line)
    if "workload" in runs and args.signoff:
        try:
            theirs = signoff_cells_mw(dict(item.split("=", 1) for item in args.signoff))
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"sign-off's figures: {error}")
        else:
            ours = sum(runs["workload"][0].values()) * 1e3
            say(f"workload with sign-off's activity: {ours:.3f} mW, sign-off {theirs:.3f} mW "
                f"({100 * (ours / theirs - 1):+.2f}%)")

    # Registers by unit: those that toggle, those whose clock runs, those left unknown
    with open(os.path.join(args.work, "registers.tsv"), newline="") as stream:
        flops = list(csv.DictReader(stream, delimiter="\t"))
    units = {}
    for row in flops:
        scope, _, name = row["instance"].rpartition("/")
        unit, _, register = fold(name).rpartition(".")
        key = (f"{fold(scope)}/" if scope else "") + (unit or "(top level)"), register
        entry = units.setdefault(key, [0, 0, 0.0, 0, 0, 0])
        toggles, clock = float(row["toggles_per_cycle"]), float(row["clock_edges_per_cycle"])
        entry[0] += 1
        entry[1] += toggles > 0
        entry[2] += toggles
        entry[3] += clock > 0
        entry[4] += float(row["unknown"]) > 0
        entry[5] += float(row["unknown"]) > 0 and clock > 0
    headings = ["Unit", "Register", "Flops", "Toggling", "Toggles a cycle", "Clocked", "Unknown"]

    def rows_where(test):
        chosen = [(key, entry) for key, entry in units.items() if test(entry)]
        chosen.sort(key=lambda item: (-item[1][2], -item[1][3], item[0]))
        return [[unit, register, f"{entry[0]:,}", f"{entry[1]:,}", f"{entry[2] / entry[0]:.3f}", f"{entry[3]:,}",
                 f"{entry[4]:,}"] for (unit, register), entry in chosen]

    moving = rows_where(lambda entry: entry[1] or entry[3])
    total = [sum(entry[index] for entry in units.values()) for index in range(6)]
    say()
    say(f"{total[0]:,} registers: {total[1]:,} toggle in idle, {total[3]:,} see their clock, {total[4]:,} stay "
        f"unknown, and of these {total[5]:,} see their clock")
    say("Registers that toggle or see their clock in idle (toggles are the mean over the register's flops)")
    register_table = table(moving or [["none"] + [""] * 6], headings)
    for line in register_table:
        say(line)
    say()
    say("Registers that stay unknown, since no reset reaches them")
    for line in table(rows_where(lambda entry: entry[4]) or [["none"] + [""] * 6], headings):
        say(line)
    if total[5]:
        say(f"note: {total[5]:,} registers stay unknown although their clock runs, so their toggles are not counted")

    for failure in failures:
        say(f"FAIL {failure}")
    say("idle power: " + ("FAIL" if failures else "PASS"))
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    excerpt = ["Idle power", "~~~~~~~~~~", ""]
    excerpt += paragraph(f"Standard-cell power at tt_025C_1v80 with the {args.period} ns clock running, no fitter "
                         f"words, out_ready high and the AXI port idle, over {window['cycles']:.0f} cycles that "
                         f"begin {args.settle} cycles after reset. The activity of every net comes from a "
                         f"gate-level simulation of both final netlists, and the power from a flat session on "
                         f"sign-off's typical parasitics.")
    excerpt += power_table + [""]
    excerpt += paragraph("The timer's own groups put clock-network cells under Clock and the SRAMs under Macro. "
                         "A register's clock pin counts under Sequential.")
    excerpt += group_table + [""]
    excerpt += paragraph(f"Of {total[0]:,} registers, {total[1]:,} toggle in idle and {total[3]:,} see their "
                         f"clock. {total[4]:,} registers have no reset and stay unknown in the simulation, "
                         f"{total[5]:,} of them with their clock running. The table lists the registers that "
                         f"toggle or see their clock, by unit, with the partitions folded.")
    excerpt += table(moving[:LISTED] or [["none"] + [""] * 6], headings) + [""]
    with open(args.excerpt, "w") as stream:
        stream.write("\n".join(excerpt))
    print(f"idle power: wrote {args.report} and {args.excerpt}")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("simulate", help="simulate the idle block and write each net's activity")
    step.add_argument("--top-netlist", required=True)
    step.add_argument("--chain-netlist", required=True)
    step.add_argument("--work", required=True)
    step.add_argument("--sim", default=os.environ.get("SIM_GATES", ""), help="the simulator's command line")
    step.add_argument("--bench", default="scripts/idle_power.sv")
    step.add_argument("--settle", type=int, default=200, help="cycles from reset to the window")
    step.add_argument("--window", type=int, default=2000, help="cycles of the window")
    step.add_argument("--period", type=float, default=10.0)
    step.add_argument("--seed", type=int, default=1)

    step = steps.add_parser("signoff-activity", help="sign-off's workload activity on the flat design")
    step.add_argument("--top-netlist", required=True)
    step.add_argument("--chain-netlist", required=True)
    step.add_argument("--top-activity", required=True)
    step.add_argument("--chain-activity", required=True)
    step.add_argument("--out", required=True)

    step = steps.add_parser("report", help="add up the power sessions and list the registers that move")
    step.add_argument("--work", required=True, help="the simulation's folder")
    step.add_argument("--idle", required=True, help="the idle power session's folder")
    step.add_argument("--workload", help="the power session's folder with sign-off's activity")
    step.add_argument("--signoff", action="append", metavar="LEVEL=FOLDER",
                      help="each level's sign-off folder, for its workload figure")
    step.add_argument("--settle", type=int, default=200)
    step.add_argument("--period", type=float, default=10.0)
    step.add_argument("--report", required=True)
    step.add_argument("--excerpt", required=True)
    step.add_argument("--run", default="local")
    args = parser.parse_args()

    if args.step == "simulate":
        if not args.sim:
            sys.exit("idle power: FAIL no simulator command (SIM_GATES)")
        try:
            simulate(args)
        except (OSError, ValueError) as error:
            sys.exit(f"idle power: FAIL {error}")
    elif args.step == "signoff-activity":
        try:
            signoff_activity(args)
        except (OSError, ValueError) as error:
            sys.exit(f"idle power: FAIL {error}")
    else:
        report(args)


if __name__ == "__main__":
    main()
