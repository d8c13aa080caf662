#!/usr/bin/env python3
"""Flat timing verdict"""

import argparse
import json
import os
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
PARTITIONS = ("u_chain0", "u_chain1", "u_chain2", "u_chain3")
FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")


def read_summary(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"{path}: unparsed line '{line.rstrip()}'")
            if words[0] in FIGURES:
                figures[words[0]] = float(words[1])
            elif words[0] == "core_reset_arcs":
                if words[1] not in ("timed", "untimed"):
                    raise ValueError(f"{path}: unparsed line '{line.rstrip()}'")
                figures[words[0]] = words[1]
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return figures


def worst_path(path):
    """Slack, startpoint and endpoint of the first path in a report, or None for no path."""
    with open(path) as stream:
        text = stream.read()
    if "No paths found" in text:
        return None
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not (start and end and slack):
        raise ValueError(f"{path}: no complete path")
    return float(slack.group(1)), start.group(1), end.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", default="build/checks/flat")
    parser.add_argument("--inputs", default="build/checks/inputs")
    parser.add_argument("--report", default="build/checks/flat_timing.txt")
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text=""):
        print(text)
        lines.append(text)

    try:
        with open(os.path.join(args.inputs, "sources.json")) as stream:
            sources = json.load(stream)
        for level in ("gdr_chain", "gdr_top"):
            entry = sources[level]
            say(f"{level}: {entry['stage']} database {entry['database']}, parasitics {entry['parasitics']}")
    except (OSError, ValueError, KeyError) as error:
        failures.append(f"inputs: {error}")

    # Slack and total negative slack of each session
    say()
    say(f"{'mode':7} {'corner':13} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>11}")
    for mode in MODES:
        for corner in CORNERS:
            run = os.path.join(args.runs, f"{mode}_{corner}")
            try:
                figures = read_summary(os.path.join(run, "summary.txt"))
            except (OSError, ValueError) as error:
                failures.append(f"{mode} {corner}: {error}")
                say(f"{mode:7} {corner:13} {'no result':>10}")
                continue
            say(f"{mode:7} {corner:13} {figures['setup_wns']:10.3f} {figures['setup_tns']:11.3f} "
                f"{figures['hold_wns']:10.3f} {figures['hold_tns']:11.3f}")
            for check in ("setup", "hold"):
                if figures[f"{check}_wns"] < 0:
                    failures.append(f"{mode} {corner}: {check} slack {figures[check + '_wns']:.3f} ns")

    # The register reset's paths through the clear and preset arcs
    say()
    say("Worst paths from the register reset through the flops' clear and preset arcs")
    for corner in CORNERS:
        for check in ("setup", "hold"):
            name = os.path.join(args.runs, f"func_{corner}", f"register_reset_{check}.rpt")
            try:
                found = worst_path(name)
            except (OSError, ValueError) as error:
                failures.append(f"func {corner}: {error}")
                continue
            if found is None:
                failures.append(f"func {corner}: no {check} path from the register reset through a clear or "
                                f"preset arc is timed")
                say(f"  func    {corner:13} {check:5} no timed path")
                continue
            slack, start, end = found
            say(f"  func    {corner:13} {check:5} {slack:8.3f}  {start} -> {end}")
            if slack < 0:
                failures.append(f"func {corner}: register reset {check} slack {slack:.3f} ns")

    # The core reset's paths to the kept-track outputs, where the top times them
    say()
    say("Worst paths from the core reset to the kept-track outputs and to the D pins of their registers")
    for corner in CORNERS:
        run = os.path.join(args.runs, f"func_{corner}")
        try:
            timed = read_summary(os.path.join(run, "summary.txt")).get("core_reset_arcs")
        except (OSError, ValueError) as error:
            failures.append(f"func {corner}: {error}")
            continue
        if timed is None:
            failures.append(f"func {corner}: the summary does not say whether the core reset's arcs were timed")
            continue
        if timed == "untimed":
            say(f"  func    {corner:13} not checked: this top's configuration leaves the core reset's arcs out")
            continue
        for check in ("setup", "hold"):
            for target, text in (("outputs", "to a kept-track output"), ("clear", "to a D pin")):
                try:
                    found = worst_path(os.path.join(run, f"core_reset_{target}_{check}.rpt"))
                except (OSError, ValueError) as error:
                    failures.append(f"func {corner}: {error}")
                    continue
                if found is None:
                    say(f"  func    {corner:13} {check:5} no path {text}")
                    if target == "clear":
                        failures.append(f"func {corner}: no {check} path from the core reset {text} of a register "
                                        f"behind the kept-track outputs is timed")
                    continue
                slack, start, end = found
                say(f"  func    {corner:13} {check:5} {slack:8.3f}  {start} -> {end}")
                if slack < 0:
                    failures.append(f"func {corner}: core reset {text} {check} slack {slack:.3f} ns")

    # Worst path across each partition boundary
    say()
    say("Worst paths across the partition boundary")
    for mode in MODES:
        for corner in CORNERS:
            run = os.path.join(args.runs, f"{mode}_{corner}")
            for partition in PARTITIONS:
                for direction in ("input", "output"):
                    for check in ("setup", "hold"):
                        name = f"boundary_{partition}_{direction}_{check}.rpt"
                        try:
                            found = worst_path(os.path.join(run, name))
                        except (OSError, ValueError) as error:
                            failures.append(f"{mode} {corner}: {error}")
                            continue
                        if found is None:
                            say(f"  {mode:7} {corner:13} {partition} {direction:6} {check:5} no constrained path")
                            continue
                        slack, start, end = found
                        say(f"  {mode:7} {corner:13} {partition} {direction:6} {check:5} {slack:8.3f}  {start} -> {end}")

    # Worst hold between the tree's branches, launching branch by row
    for mode in MODES:
        run = os.path.join(args.runs, f"{mode}_ff_n40C_1v95")
        try:
            with open(os.path.join(run, "branch_hold.tsv")) as stream:
                rows = [line.rstrip("\n").split("\t") for line in stream][1:]
            slacks = {(start, end): value for start, end, value in rows}
        except (OSError, ValueError) as error:
            failures.append(f"{mode} ff_n40C_1v95: branch hold: {error}")
            continue
        branches = sorted({start for start, _ in slacks} | {end for _, end in slacks})
        say()
        say(f"Worst hold between branches, {mode} at ff_n40C_1v95 (ns, from row to column)")
        say(f"  {'':9}" + "".join(f"{branch:>9}" for branch in branches))
        for start in branches:
            say(f"  {start:9}" + "".join(f"{slacks.get((start, end), '-'):>9}" for end in branches))

    say()
    say(f"Paths: {args.runs}/MODE_CORNER/setup_paths.rpt, hold_paths.rpt and boundary_*.rpt")
    for failure in failures:
        say(f"FAIL {failure}")
    say("flat timing: " + ("FAIL" if failures else "PASS"))
    os.makedirs(os.path.dirname(args.report), exist_ok=True)
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
