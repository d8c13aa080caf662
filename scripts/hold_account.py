#!/usr/bin/env python3
"""Hold buffers of the top by endpoint group"""

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
import textwrap
import time

from cell_kinds import PLACED, kind_of, read_synthesis
from flat_clocks import name_run, table

MODES = ("func", "shift", "capture")
HOLD_CORNER = "ff_n40C_1v95"
SETUP_CORNER = "ss_100C_1v60"
CORNERS = (HOLD_CORNER, SETUP_CORNER)
KIND = "hold buffers"
PATH_HEADER = ["buffer", "master", "start", "end", "slack_ns", "hold_cells", "hold_delay_ns"]
REFERENCE_HEADER = ["variable", "clock", "pin", "arrival_ns"]
VIEW_HEADER = ["kind", "mode", "start", "end", "slack_ns"]
VIEW_BOUND_NS = 1.0
# The layout tool and sign-off's timer differ by a few ps on long delay-cell chains.
SIGNOFF_TOLERANCE_NS = 0.010

FITTER_PORT = re.compile(r"^fit\d+_(data\[\d+\]|valid|eoe)$")
SRAM_WRITE_PIN = re.compile(r"^(din0|wmask0|addr0|csb0|web0)(\[\d+\])?$")
SRAM_READ_PIN = re.compile(r"^dout1(\[\d+\])?$")
SCAN_INPUT_PORT = re.compile(r"^(scan_in(\[\d+\])?|scan_en|test_mode)$")
SCAN_OUTPUT_PORT = re.compile(r"^scan_out(\[\d+\])?$")
PARTITION_SCAN_PIN = re.compile(r"^(scan_in|scan_out|scan_en|test_mode)(\[\d+\])?$")
RESET_PORTS = ("rst_n", "s_axi_aresetn")


def split_pin(name):
    """(instance, pin) of an instance pin, or (None, port) of a port."""
    if "/" in name:
        return tuple(name.rsplit("/", 1))
    return None, name


class Ends:
    """The two ends of a path, with the function of their instances."""

    def __init__(self, start, end, functions):
        self.start_cell, self.start_pin = split_pin(start)
        self.end_cell, self.end_pin = split_pin(end)
        self.functions = functions

    def starts_at_port(self, test):
        return self.start_cell is None and bool(test(self.start_pin))

    def ends_at_port(self, test):
        return self.end_cell is None and bool(test(self.end_pin))

    def starts_on(self, function, test=lambda pin: True):
        return self.functions.get(self.start_cell) == function and bool(test(self.start_pin))

    def ends_on(self, function, test=lambda pin: True):
        return self.functions.get(self.end_cell) == function and bool(test(self.end_pin))


def scan_path(ends):
    return (ends.end_cell is not None and ends.end_pin in ("SCD", "SCE")
            or ends.ends_on("scan latch")
            or ends.ends_at_port(SCAN_OUTPUT_PORT.match) or ends.starts_at_port(SCAN_INPUT_PORT.match)
            or ends.ends_on("partition", PARTITION_SCAN_PIN.match)
            or ends.starts_on("partition", PARTITION_SCAN_PIN.match))


def axi_port(port):
    return port.startswith("s_axi_") and port not in RESET_PORTS


# Endpoint groups in rule order: a path joins the first group whose rule it meets
# The scan rule goes ahead of the partition rules, so that the scan links
# through the partitions' scan pins count as scan links.
GROUPS = (
    ("fitter inputs", "starts at fitK_data, fitK_valid or fitK_eoe",
     lambda ends: ends.starts_at_port(FITTER_PORT.match)),
    ("out_ready", "starts at out_ready", lambda ends: ends.starts_at_port(lambda port: port == "out_ready")),
    ("output stream", "ends at an out_* port", lambda ends: ends.ends_at_port(lambda port: port.startswith("out_"))),
    ("SRAM write pins", "ends at an SRAM's din0, wmask0, addr0, csb0 or web0",
     lambda ends: ends.ends_on("macro", SRAM_WRITE_PIN.match)),
    ("SRAM read data", "starts at an SRAM's dout1", lambda ends: ends.starts_on("macro", SRAM_READ_PIN.match)),
    ("scan links and test ports", "ends at SCD, SCE, the lockup latch or scan_out, starts at scan_in, "
     "scan_en or test_mode, or meets a partition's scan pin", scan_path),
    ("partition inputs", "ends at a partition pin (u_chainK)", lambda ends: ends.ends_on("partition")),
    ("FIFO inputs from the partitions", "starts at a partition pin", lambda ends: ends.starts_on("partition")),
    ("AXI", "starts or ends at an s_axi_* port other than s_axi_aresetn",
     lambda ends: ends.starts_at_port(axi_port) or ends.ends_at_port(axi_port)),
    ("resets", "starts at rst_n or s_axi_aresetn, or ends at a RESET_B or SET_B pin",
     lambda ends: ends.starts_at_port(lambda port: port in RESET_PORTS)
     or ends.end_cell is not None and ends.end_pin in ("RESET_B", "SET_B")),
    ("other", "every other path", lambda ends: True),
)


def paragraph(text):
    return textwrap.wrap(text, width=96, break_on_hyphens=False) + [""]


def group_of(start, end, functions):
    ends = Ends(start, end, functions)
    return next(name for name, _, rule in GROUPS if rule(ends))


def plain(name):
    return name.replace("\\", "")


def read_tsv(path, header):
    """The rows of a tab-separated file with the given header, each a list of fields."""
    with open(path, newline="") as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise ValueError(f"{path}: the header is not '{' '.join(header)}'")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header) or "" in fields:
            raise ValueError(f"{path}: line {number}: unparsed line")
        rows.append(fields)
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{where}: '{text}' is not a number") from None


def read_cells(folder, netlist):
    """The top's instances {name: row} and its hold buffers, as cell_kinds.py counts them."""
    path = os.path.join(folder, "gdr_top", "instances.tsv")
    synthesized = read_synthesis(netlist)
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path}: no instances")
    cells = {}
    buffers = []
    for row in rows:
        if None in row.values() or len(row) != 14:
            raise ValueError(f"{path}: unparsed line for {row.get('instance')}")
        cells[plain(row["instance"])] = row
        if row["status"] in PLACED and kind_of(row, synthesized) == KIND:
            buffers.append(row["instance"])
    if not buffers:
        raise ValueError(f"{path}: no hold buffers")
    return cells, buffers


def cell_functions(cells):
    """The instances that a rule asks about: SRAMs, partitions and the scan lockup latch."""
    functions = {}
    for name, row in cells.items():
        if row["function"] in ("macro", "partition"):
            functions[name] = row["function"]
        elif row["function"] == "latch" and row["scan_path"] == "1":
            functions[name] = "scan latch"
    return functions


def run_sessions(args, buffer_list):
    """Run one session for each mode and corner, at most args.jobs at once, and return the failures."""
    command = shlex.split(args.pnr)
    waiting = [(mode, corner) for corner in CORNERS for mode in MODES]
    running = {}
    failures = []
    while waiting or running:
        while waiting and len(running) < args.jobs:
            mode, corner = waiting.pop(0)
            out = os.path.join(args.work, f"{mode}_{corner}")
            os.makedirs(out, exist_ok=True)
            for name in ("paths.tsv", "references.tsv"):
                if os.path.exists(os.path.join(out, name)):
                    os.remove(os.path.join(out, name))
            environment = dict(os.environ, HOLD_MODE=mode, HOLD_CORNER=corner, HOLD_DB=args.database,
                               HOLD_SIGNOFF=args.signoff, HOLD_CHAIN_VIEWS=args.chain_views,
                               HOLD_BUFFERS=buffer_list, HOLD_OUT=out, SRAM_NAME=args.sram_name)
            log = os.path.join(out, "session.log")
            print(f"hold account: session {mode} at {corner}")
            process = subprocess.Popen(command + ["-log", log, "scripts/hold_account.tcl"], env=environment,
                                       stdout=subprocess.DEVNULL)
            running[mode, corner] = (process, log, time.time())
        time.sleep(0.5)
        for (mode, corner), (process, log, started) in list(running.items()):
            if process.poll() is None:
                continue
            del running[mode, corner]
            if process.returncode != 0:
                failures.append(f"{mode} {corner}: the session stopped: {last_error(log)}")
            else:
                print(f"hold account: session {mode} at {corner} done in {time.time() - started:.0f} s")
    return failures


def last_error(log):
    try:
        with open(log) as stream:
            lines = [line.strip() for line in stream if line.strip()]
    except OSError:
        return f"no log {log}"
    errors = [line for line in lines if "rror" in line]
    return (errors or lines or ["the log is empty"])[-1]


def read_session(folder, mode, corner, buffers, cells):
    """One session's worst path through each buffer {buffer: path or None}, and its port references."""
    out = os.path.join(folder, f"{mode}_{corner}")
    path = os.path.join(out, "paths.tsv")
    paths = {}
    for buffer, master, start, end, slack, count, delay in read_tsv(path, PATH_HEADER):
        if buffer in paths:
            raise ValueError(f"{path}: {buffer} appears twice")
        if buffer not in buffers:
            raise ValueError(f"{path}: {buffer} is no hold buffer of the cell session")
        if master != cells[plain(buffer)]["master"]:
            raise ValueError(f"{path}: {buffer} is {master} in the database and "
                             f"{cells[plain(buffer)]['master']} in the cell session")
        if start == "-":
            paths[buffer] = None
            continue
        for name in (start, end):
            instance = split_pin(name)[0]
            if instance is not None and instance not in cells:
                raise ValueError(f"{path}: {buffer}: {instance} is not in the cell session")
        paths[buffer] = {"mode": mode, "start": start, "end": end, "slack": number(slack, path),
                         "cells": int(number(count, path)), "delay": number(delay, path)}
    missing = [buffer for buffer in buffers if buffer not in paths]
    if missing:
        raise ValueError(f"{path}: no row for {len(missing)} hold buffer{'s' if len(missing) > 1 else ''} "
                         f"({', '.join(missing[:3])})")
    references = {clock: (pin, arrival)
                  for _, clock, pin, arrival in read_tsv(os.path.join(out, "references.tsv"), REFERENCE_HEADER)}
    if "core_clk" not in references:
        raise ValueError(f"{out}/references.tsv: no reference for core_clk")
    return paths, references


def read_signoff(folder, mode, corner):
    """Sign-off's worst slack at each endpoint {pin: ns}, and the register of each clock's port budgets."""
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    side = "min" if corner == HOLD_CORNER else "max"
    worst = {}
    references = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) >= 7 and fields[1] == side:
                slack = number(fields[4], path)
                worst[fields[5]] = min(slack, worst.get(fields[5], slack))
            elif fields[0] == "reference" and len(fields) == 4:
                references[fields[1]] = fields[2]
    if not worst:
        raise ValueError(f"{path}: no {side} slacks")
    return worst, references


def compare_signoff(args, sessions, references, failures, say):
    """Compare every path with sign-off's worst slack at its endpoint, and return the worst slacks there.

    A register path must not fall below sign-off's worst at its endpoint. A port
    path may, where the session counts a port budget from another register than
    sign-off does, so those are reported and not failed.
    """
    signed_slacks = {}
    ports = {}
    for mode in MODES:
        for corner in CORNERS:
            try:
                worst, signed = read_signoff(args.signoff, mode, corner)
            except (OSError, ValueError) as error:
                failures.append(f"sign-off {mode} {corner}: {error}")
                continue
            signed_slacks[mode, corner] = worst
            for clock, (pin, arrival) in sorted(references[mode, corner].items()):
                if signed.get(clock, "ideal") != pin:
                    say(f"{mode} at {corner}: {clock}'s port budgets count from {pin} ({arrival} ns), "
                        f"sign-off's from {signed.get(clock, 'the ideal edge')}")
            checked = agreed = 0
            for buffer, path in sessions[mode, corner].items():
                if path is None:
                    continue
                if path["end"] not in worst:
                    failures.append(f"{mode} {corner}: {buffer}: sign-off has no slack at {path['end']}")
                    continue
                checked += 1
                short = worst[path["end"]] - path["slack"]
                agreed += abs(short) <= SIGNOFF_TOLERANCE_NS
                if short <= SIGNOFF_TOLERANCE_NS:
                    continue
                if split_pin(path["start"])[0] is None or split_pin(path["end"])[0] is None:
                    count, worst_short, start, end = ports.get((mode, corner), (0, 0.0, "", ""))
                    if short > worst_short:
                        worst_short, start, end = short, path["start"], path["end"]
                    ports[mode, corner] = (count + 1, worst_short, start, end)
                else:
                    failures.append(f"{mode} {corner}: {buffer}: slack {path['slack']:.4f} ns from "
                                    f"{path['start']} to {path['end']}, below sign-off's worst "
                                    f"{worst[path['end']]:.4f} ns there")
            say(f"{mode} at {corner}: {agreed} of {checked} paths within {SIGNOFF_TOLERANCE_NS * 1000:.0f} ps "
                f"of sign-off's worst slack at their endpoint")
    for (mode, corner), (count, short, start, end) in sorted(ports.items()):
        say(f"{mode} at {corner}: {count} port paths below sign-off's worst at their endpoint, by up to "
            f"{short:.3f} ns ({start} to {end})")
    return signed_slacks, ports


def read_view(path, functions):
    """Each mode's reference row (pin, scene, arrival), and the worst end row of each group."""
    references = {}
    worst = {}
    ends = {}
    for kind, mode, start, end, slack in read_tsv(path, VIEW_HEADER):
        if mode not in MODES:
            raise ValueError(f"{path}: unknown mode {mode}")
        if kind == "reference":
            references[mode] = (start, end, slack)
        elif kind == "end":
            row = {"slack": number(slack, path), "mode": mode, "start": start, "end": end}
            group = group_of(start, end, functions)
            if group not in worst or row["slack"] < worst[group]["slack"]:
                worst[group] = row
            if end not in ends or row["slack"] < ends[end]["slack"]:
                ends[end] = row
        else:
            raise ValueError(f"{path}: unknown row kind {kind}")
    missing = [mode for mode in MODES if mode not in references]
    if missing:
        raise ValueError(f"{path}: no reference row for {', '.join(missing)}")
    if not ends:
        raise ValueError(f"{path}: no end rows")
    return references, worst, ends


def view_at_ends(sessions, placed, view_ends, functions, cells):
    """The report's table of what the tree stage saw at the endpoint of each buffer's worst hold path."""
    counts = {}
    for buffer, group in placed.items():
        path = min((sessions[mode, HOLD_CORNER][buffer] for mode in MODES if sessions[mode, HOLD_CORNER][buffer]),
                   key=lambda path: path["slack"])
        row = view_ends.get(path["end"])
        if row:
            seen = (group_of(row["start"], row["end"], functions), row["mode"],
                    "below 0" if row["slack"] < 0 else "0 or more")
        else:
            seen = ("no row", "-", f"above {VIEW_BOUND_NS:.1f}")
        entry = counts.setdefault((group, *seen), [0, 0.0])
        entry[0] += 1
        entry[1] += float(cells[plain(buffer)]["area_um2"])
    order = {name: index for index, (name, _, _) in enumerate(GROUPS)}
    rows = [[*key, f"{count:,}", f"{area:,.1f}"]
            for key, (count, area) in sorted(counts.items(), key=lambda item: (order[item[0][0]], item[0][1:]))]
    return ["", "The tree stage's worst row at the endpoint of each buffer's worst hold path"] + \
        table(rows, ["Group", "Tree stage's group", "Mode", "Slack", "Cells", "Area (um2)"])


def reference_text(reference, quote=""):
    pin, scene, arrival = reference
    if pin == "ideal":
        return "the ideal clock edge"
    if arrival == "unclocked":
        return f"{quote}{pin}{quote}, which the mode's clock does not reach"
    return f"{quote}{pin}{quote} ({float(arrival):.3f} ns)"


def account(args):
    failures = []
    lines = []
    commit = name_run(args.run, failures) if args.run else None
    build_commit = name_run(args.build_run, failures) if args.build_run else None
    started = time.time()

    def say(text=""):
        print(text)
        lines.append(text)

    try:
        cells, buffers = read_cells(args.cells, args.synth)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL cell session: {error}\nhold account: FAIL")
    functions = cell_functions(cells)
    print(f"hold account: {len(buffers)} hold buffers in {args.cells}")

    # Run the sessions on the buffer list
    os.makedirs(args.work, exist_ok=True)
    if args.sessions == "run":
        buffer_list = os.path.abspath(os.path.join(args.work, "buffers.txt"))
        with open(buffer_list, "w") as stream:
            stream.write("".join(f"{buffer}\n" for buffer in buffers))
        failures += run_sessions(args, buffer_list)

    # Read every session
    sessions = {}
    references = {}
    for mode in MODES:
        for corner in CORNERS:
            try:
                sessions[mode, corner], references[mode, corner] = read_session(args.work, mode, corner,
                                                                                buffers, cells)
            except (OSError, ValueError) as error:
                failures.append(f"{mode} {corner}: {error}")
    complete = len(sessions) == len(MODES) * len(CORNERS)
    signed_slacks, port_gaps = compare_signoff(args, sessions, references, failures, say) if complete else ({}, {})

    # Place each buffer by its worst hold path over the modes
    placed = {}
    for buffer in buffers if complete else []:
        paths = [sessions[mode, HOLD_CORNER][buffer] for mode in MODES if sessions[mode, HOLD_CORNER][buffer]]
        if not paths:
            failures.append(f"{buffer}: no hold path runs through it in any mode")
            continue
        if not any(sessions[mode, SETUP_CORNER][buffer] for mode in MODES):
            failures.append(f"{buffer}: no setup path runs through it in any mode")
        worst = min(paths, key=lambda path: path["slack"])
        placed[buffer] = group_of(worst["start"], worst["end"], functions)

    try:
        view_references, view_worst, view_ends = read_view(args.view, functions)
    except (OSError, ValueError) as error:
        failures.append(f"hold view: {error}")
        view_references, view_worst, view_ends = {}, {}, {}

    # Sum up each group
    rows = []
    for group, _, _ in GROUPS:
        members = [buffer for buffer in buffers if placed.get(buffer) == group]
        hold = [path for buffer in members for mode in MODES if (path := sessions[mode, HOLD_CORNER][buffer])]
        setup = [path for buffer in members for mode in MODES if (path := sessions[mode, SETUP_CORNER][buffer])]
        rows.append({"group": group, "cells": len(members),
                     "area": sum(float(cells[plain(buffer)]["area_um2"]) for buffer in members),
                     "delay_ff": max((path["delay"] for path in hold), default=None),
                     "delay_ss": max((path["delay"] for path in setup), default=None),
                     "hold": min(hold, key=lambda path: path["slack"], default=None),
                     "setup": min(setup, key=lambda path: path["slack"], default=None),
                     "view": view_worst.get(group)})
    totals = (sum(row["cells"] for row in rows), sum(row["area"] for row in rows))
    area = sum(float(cells[plain(buffer)]["area_um2"]) for buffer in buffers)
    if complete and (totals[0] != len(buffers) or abs(totals[1] - area) > 0.01):
        failures.append(f"the groups hold {totals[0]} buffers of {totals[1]:.1f} um2, the cell session "
                        f"{len(buffers)} of {area:.1f} um2")

    say()
    say(f"Hold buffers of release {args.release} by endpoint group, run {args.run or 'local'} at commit "
        f"{commit or 'unknown'}")
    say(f"{args.database}, sign-off {args.signoff}, cells {args.cells}, hold view {args.view}")
    for line in table(table_rows(rows, totals), HEADINGS):
        say(line)
    for mode, reference in view_references.items():
        say(f"tree stage, {mode}: port budgets from {reference_text(reference)} at {reference[1]}")
    for row in rows:
        for label, path, corner in (("hold", row["hold"], HOLD_CORNER), ("setup", row["setup"], SETUP_CORNER)):
            if path:
                signed = signed_slacks.get((path["mode"], corner), {}).get(path["end"])
                say(f"{row['group']}, worst {label}: {path['slack']:+.3f} ns in {path['mode']} "
                    f"(sign-off's worst there {'-' if signed is None else f'{signed:+.3f}'}), "
                    f"{path['start']} to {path['end']}")
        if row["view"]:
            view = row["view"]
            say(f"{row['group']}, tree stage: {view['slack']:+.3f} ns in {view['mode']}, "
                f"{view['start']} to {view['end']}")
    for line in view_at_ends(sessions, placed, view_ends, functions, cells) if complete and view_ends else []:
        say(line)
    say(f"hold account: {len(buffers)} buffers, {len(placed)} placed, {time.time() - started:.0f} s")
    for failure in failures:
        say(f"FAIL {failure}")
    say("hold account: " + ("FAIL" if failures else "PASS"))

    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if args.section and not failures:
        with open(args.section, "w") as stream:
            stream.write(section(args, commit, build_commit, rows, totals, view_references, port_gaps))
        print(f"hold account: wrote {args.section}")
    elif args.section and os.path.exists(args.section):
        os.remove(args.section)
        print(f"hold account: removed {args.section}, because the account failed")
    sys.exit(1 if failures else 0)


HEADINGS = ["Group", "Cells", "Area (um2)", "Hold cells, ff (ns)", "Hold cells, ss (ns)", "Tree stage, ff (ns)",
            "Mode", "Sign-off hold, ff (ns)", "Setup, ss (ns)"]


def slack_text(path):
    return "-" if path is None else f"{path['slack']:+.3f}"


def delay_text(value):
    return "-" if value is None else f"{value:.3f}"


def table_rows(rows, totals):
    lines = []
    for row in rows:
        view = row["view"]
        lines.append([row["group"], f"{row['cells']:,}", f"{row['area']:,.1f}", delay_text(row["delay_ff"]),
                      delay_text(row["delay_ss"]), slack_text(view) if view else f"> +{VIEW_BOUND_NS:.3f}",
                      view["mode"] if view else "-", slack_text(row["hold"]), slack_text(row["setup"])])
    lines.append(["total", f"{totals[0]:,}", f"{totals[1]:,.1f}", "", "", "", "", "", ""])
    return lines


def section(args, commit, build_commit, rows, totals, view_references, port_gaps):
    heading = f"Release {args.release}, run {args.run} at commit {commit}"
    text = [heading, "-" * len(heading), ""]
    sources = ", ".join(f"{mode} from {reference_text(view_references[mode], '``')}" for mode in MODES)
    built = f"The routed top and its sign-off are those of run {args.build_run} at commit {build_commit}. " \
        if args.build_run else ""
    text += paragraph(f"{built}The tree stage counted the port budgets of {sources}.")
    text += table(table_rows(rows, totals), HEADINGS) + [""]
    if port_gaps:
        count = sum(gap[0] for gap in port_gaps.values())
        _, short, start, end = max(port_gaps.values(), key=lambda gap: gap[1])
        mode, corner = next(key for key, gap in port_gaps.items() if gap[1] == short)
        text += paragraph(f"Sign-off's timer gives {count:,} port paths of these sessions more slack, by up to "
                          f"{short:.3f} ns (``{start}`` to ``{end}`` in {mode} at {corner}), and the table gives "
                          f"the sessions' figures. No register path falls more than "
                          f"{SIGNOFF_TOLERANCE_NS * 1000:.0f} ps below sign-off's worst slack at its endpoint.")
    return "\n".join(text)


def document(args):
    parts = []
    for path in args.section:
        try:
            with open(path) as stream:
                parts.append(stream.read())
        except OSError as error:
            sys.exit(f"FAIL {error}\nhold account: the document was left as it was")
    text = [".. Generated by scripts/hold_account.py (make hold-account-doc).", "", args.title,
            "=" * len(args.title), ""]
    text += paragraph("Hold repair pads short paths with buffers and delay cells, which *Gustine-DR cell counts* "
                      "lists as hold buffers. This document gives each hold buffer of the top the endpoint group of the "
                      "worst hold path through its output, over the func, shift and capture modes at "
                      f"{HOLD_CORNER}. The paths are timed on the routed top with sign-off's parasitics, and a "
                      "path joins the first group in the table below whose rule it meets.")
    text += table([[name, rule] for name, rule, _ in GROUPS], ["Group", "Rule"]) + [""]
    text += paragraph(f"For each group, you find the cells and their area, and the largest delay of hold buffers "
                      f"on one path through them, on hold paths at {HOLD_CORNER} and on setup paths at "
                      f"{SETUP_CORNER}. The tree stage's column is the worst hold slack at {HOLD_CORNER} that "
                      f"the tree stage's hold repair saw at the group's endpoints (its hold view lists every "
                      f"endpoint within {VIEW_BOUND_NS:.1f} ns, classified by the same rules), with its mode. The "
                      f"sign-off columns are the worst slacks of the paths through the group's buffers over the "
                      f"three modes. Each heading names the run that wrote the tree stage's hold view.")
    text += parts
    with open(args.doc, "w") as stream:
        stream.write("\n".join(text).rstrip("\n") + "\n")
    print(f"hold account: wrote {args.doc}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("account", help="place one release's hold buffers in their endpoint groups")
    one.add_argument("--release", required=True, help="the release, as the report names it (1.2)")
    one.add_argument("--cells", required=True, help="the cell sessions, which hold gdr_top/instances.tsv")
    one.add_argument("--synth", required=True, help="the top's synthesized netlist")
    one.add_argument("--database", required=True, help="the top's final database")
    one.add_argument("--signoff", required=True, help="the top's sign-off folder")
    one.add_argument("--chain-views", required=True, help="the partition's timing views")
    one.add_argument("--view", required=True, help="the hold view that the tree stage wrote")
    one.add_argument("--sram-name", default="", help="the SRAM macro; empty for the kit setup's")
    one.add_argument("--work", required=True, help="folder of the buffer list and the sessions")
    one.add_argument("--sessions", choices=("run", "read"), default="run",
                     help="run the sessions, or read their outputs in the work folder")
    one.add_argument("--pnr", default=os.environ.get("PNR", ""), help="the router's command line")
    one.add_argument("--jobs", type=int, default=3, help="sessions at once")
    one.add_argument("--report", required=True)
    one.add_argument("--section", help="the document's section, written when the account passes")
    one.add_argument("--run", help="name of the run that wrote the hold view: its commit is the run record's, "
                                   "or HEAD of a tree without changes")
    one.add_argument("--build-run", help="name of the run that built and signed off the top, if another")
    whole = commands.add_parser("document", help="write the document from each release's section")
    whole.add_argument("--section", action="append", required=True)
    whole.add_argument("--doc", required=True)
    whole.add_argument("--title", default="Gustine-DR hold buffers by endpoint group")
    args = parser.parse_args()
    if args.command == "document":
        document(args)
    elif args.sessions == "run" and not args.pnr:
        sys.exit("FAIL no router command (PNR)\nhold account: FAIL")
    else:
        account(args)


if __name__ == "__main__":
    main()
