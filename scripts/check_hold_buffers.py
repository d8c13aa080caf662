#!/usr/bin/env python3
"""Hold-buffer share, flat"""

import argparse
import glob
import os
import re
import sys

LIMIT_PCT = 8.0
COPIES = {"gdr_chain": 4, "gdr_top": 1}
LEFS = ["sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef", "sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef"]
# Timing repair names each hold buffer it inserts holdN. It also resizes existing buffers into
# delay cells, which synthesis never uses, so those count too.
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
DELAY_MASTER = re.compile(r"__(dlygate|dlymetal|clkdlybuf)")
NOT_LOGIC = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "BLOCK", "PAD"}


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    cells[name] = {"class": "", "area": 0.0}
                elif name and words[:1] == ["CLASS"]:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    cells[name]["area"] = float(words[1]) * float(words[3])
    return cells


def read_components(path):
    """(instance, master) of every component in a DEF."""
    components = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return components
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                if len(words) < 3:
                    raise ValueError(f"{path}: unparsed component line '{line.strip()}'")
                components.append((words[1].replace("\\", ""), words[2]))
    raise ValueError(f"{path}: no COMPONENTS section")


def logged_hold_buffers(build):
    """Hold buffers that repair reported inserting, from the level's logs."""
    total = 0
    for log in sorted(glob.glob(f"build/{build}/logs/*.log")):
        with open(log, errors="replace") as stream:
            for line in stream:
                found = re.search(r"Inserted (\d+) hold buffers", line)
                if found:
                    total += int(found.group(1))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", metavar="LEVEL=DEF",
                        help="a level's DEF; default the final DEF, or the placed one before routing")
    parser.add_argument("--report", default="build/checks/hold_buffers.txt")
    parser.add_argument("--chain-build", default="gdr_chain",
                        help="build folder of the partition: gdr_chain, or a later layout of it (gdr_chain_sp)")
    args = parser.parse_args()
    builds = {"gdr_chain": args.chain_build, "gdr_top": "gdr_top"}

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
    given = dict(item.split("=", 1) for item in args.defs or [])
    lines = []
    failures = []

    def say(text=""):
        print(text)
        lines.append(text)

    try:
        cells = read_lef_cells([os.path.join(kit, path) for path in LEFS])
    except OSError as error:
        sys.exit(f"hold buffers: FAIL {error}")

    # Count each level, then scale by its copies
    total_area = 0.0
    hold_area = 0.0
    say(f"{'level':10} {'DEF':28} {'copies':>6} {'cells':>7} {'area um2':>11} {'holdN':>6} {'delay':>6} {'hold um2':>9}")
    for level, copies in COPIES.items():
        path = given.get(level)
        if path is None:
            path = f"build/{builds[level]}/final.def"
            if not os.path.isfile(path):
                path = f"build/{builds[level]}/place.def"
        try:
            components = read_components(path)
        except (OSError, ValueError) as error:
            failures.append(f"{level}: {error}")
            continue
        area = 0.0
        count = named = resized = 0
        level_hold = 0.0
        for instance, master in components:
            if master not in cells:
                if master == "gdr_chain" or master.startswith("sky130_sram_"):
                    continue
                failures.append(f"{level}: {instance} has master {master}, which no cell LEF holds")
                continue
            if cells[master]["class"] in NOT_LOGIC:
                continue
            area += cells[master]["area"]
            count += 1
            if HOLD_NAME.search(instance):
                named += 1
                level_hold += cells[master]["area"]
            elif DELAY_MASTER.search(master):
                resized += 1
                level_hold += cells[master]["area"]
        say(f"{level:10} {path:28} {copies:6d} {count:7d} {area:11.1f} {named:6d} {resized:6d} {level_hold:9.1f}")
        say(f"{'':10} repair logs report {logged_hold_buffers(builds[level])} hold buffers inserted")
        total_area += copies * area
        hold_area += copies * level_hold

    say()
    say("holdN: cells that hold repair inserted, by their name. delay: other delay cells, which repair")
    say("resized from buffers, since synthesis uses none. Fill, decap, tap and macros are left out.")
    if total_area > 0 and not failures:
        share = 100.0 * hold_area / total_area
        say(f"flat: {hold_area:.1f} um2 of hold and delay cells in {total_area:.1f} um2 of standard cells, "
            f"{share:.2f}% (under {LIMIT_PCT}%)")
        if share >= LIMIT_PCT:
            failures.append(f"hold-buffer share {share:.2f}% is not under {LIMIT_PCT}%")
    elif not failures:
        failures.append("no standard-cell area found")
    for failure in failures:
        say(f"FAIL {failure}")
    say("hold buffers: " + ("FAIL" if failures else "PASS"))
    os.makedirs(os.path.dirname(args.report), exist_ok=True)
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
