#!/usr/bin/env python3
"""Flat clock report"""

import argparse
import csv
import json
import os
import sys

MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
PARTITIONS = ("u_chain0", "u_chain1", "u_chain2", "u_chain3")
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
GROUPS = ("top flops", "reg_clk flops", "SRAM clk0", "SRAM clk1") + tuple(f"{name} flops" for name in PARTITIONS)
CORE_CLOCKS = {"core_clk", "reg_clk"}
MAX_INSERTION_NS = 6.0
MAX_SKEW_NS = 0.7


def read_arrivals(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path}: no clock sinks")
    for row in rows:
        if None in row.values() or len(row) != 5:
            raise ValueError(f"{path}: unparsed line for {row.get('pin')}")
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", default="build/checks/flat")
    parser.add_argument("--inputs", default="build/checks/inputs")
    parser.add_argument("--report", default="build/checks/clock_report.txt")
    parser.add_argument("--excerpt", default="build/checks/clock_report_excerpt.rst")
    args = parser.parse_args()

    failures = []
    lines = []
    results = {}

    def say(text=""):
        print(text)
        lines.append(text)

    # The register-clock flops are those that func mode times on reg_clk. Shift mode opens the
    # gate, so there they are on core_clk and are grouped by their func names.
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
        stages = "unknown"
    say(f"Flat clock arrival from the clk port, late rising edge, in ns ({stages})")

    for (mode, corner), rows in sessions.items():
        groups = {name: [] for name in GROUPS}
        for row in rows:
            clocks = set(row["clocks"].split(","))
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

    say()
    say("Skew counts every flop and macro clock pin of the core tree, the gated reg_clk branch included.")
    for failure in failures:
        say(f"FAIL {failure}")
    say("flat clocks: " + ("FAIL" if failures else "PASS"))

    os.makedirs(os.path.dirname(args.report), exist_ok=True)
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    write_excerpt(args.excerpt, results, stages)
    sys.exit(1 if failures else 0)


def write_excerpt(path, results, stages):
    text = ["Gustine-DR clock report", "=======================", "",
            "The core clock enters at ``clk`` and reaches every flop and SRAM clock pin through the top's",
            "trunk and each partition's own tree. The figures below are flat arrival times of the late",
            f"rising edge, measured from ``clk`` in functional mode ({stages}).", ""]
    text += [f"Insertion must be at most {MAX_INSERTION_NS} ns and the skew over all sinks at most {MAX_SKEW_NS} ns.", ""]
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
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as stream:
        stream.write("\n".join(text))
    print(f"flat clocks: wrote {path}")


if __name__ == "__main__":
    main()
