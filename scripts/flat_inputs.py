#!/usr/bin/env python3
"""Flat timing inputs"""

import argparse
import glob
import hashlib
import json
import os
import shlex
import shutil
import subprocess
import sys

LEVELS = ("gdr_chain", "gdr_top")
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
# The kit's extraction rules of each corner, for the parasitics extracted here
CORNER_RULES = {"ss_100C_1v60": "max", "ff_n40C_1v95": "min"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_runs(name, def_path, def_sha):
    """Sign-off out folders of this configuration that were run on this very DEF, newest first."""
    found = []
    for report in glob.glob("build/*/report.json") + glob.glob("build/signoff/*/report.json"):
        folder = os.path.dirname(report)
        try:
            with open(report) as stream:
                data = json.load(stream)
        except (OSError, ValueError):
            continue
        if data.get("name") != name or data.get("inputs", {}).get(def_path) != def_sha:
            continue
        files = [os.path.join(folder, "layout", "final.v")]
        files += [os.path.join(folder, "parasitics", corner + ".spef") for corner in CORNERS]
        if all(os.path.isfile(path) for path in files):
            found.append((os.path.getmtime(report), folder))
    return [folder for _, folder in sorted(found, reverse=True)]


def rules_file(corner):
    return f"rules.openrcx.sky130A.{CORNER_RULES[corner]}.calibre"


def statement(entry):
    """The parasitics' source of one level, as the reports state it."""
    def_sha = entry["def_sha256"][:12]
    if entry["source"] == "sign-off":
        spefs = " and ".join(f"{entry['spef_sha256'][corner][:12]} at {corner}" for corner in CORNERS)
        return f"sign-off extraction of {entry['folder']}, SPEF sha256 {spefs}, for the DEF with sha256 {def_sha}"
    rules = " and ".join(f"{rules_file(corner)} at {corner}" for corner in CORNERS)
    estimate = "placement estimate, " if entry["stage"] == "placed" else ""
    return f"own extraction ({estimate}rules {rules}) of {entry['database']}, for the DEF with sha256 {def_sha}"


def copy(source, target):
    if os.path.lexists(target):
        os.remove(target)
    shutil.copyfile(source, target)


def prepare(level, build, signoff_name, out_dir, pnr):
    final_db = f"build/{build}/final.odb"
    stage = "routed" if os.path.isfile(final_db) else "placed"
    database = final_db if stage == "routed" else f"build/{build}/place.odb"
    def_path = database[:-len("odb")] + "def"
    for path in (database, def_path):
        if not os.path.isfile(path):
            sys.exit(f"flat_inputs: FAIL {level}: no {path}")
    level_dir = os.path.join(out_dir, level)
    os.makedirs(level_dir, exist_ok=True)
    entry = {"stage": stage, "database": database, "def": def_path, "def_sha256": sha256(def_path)}

    # Take sign-off's own parasitics where a run matches the layout
    # They are copied, because a new run empties its folder first.
    runs = signoff_runs(signoff_name, def_path, entry["def_sha256"]) if stage == "routed" else []
    if runs:
        folder = runs[0]
        copy(os.path.join(folder, "layout", "final.v"), os.path.join(level_dir, "netlist.v"))
        entry.update(source="sign-off", folder=folder, spef_sha256={})
        for corner in CORNERS:
            target = os.path.join(level_dir, corner + ".spef")
            copy(os.path.join(folder, "parasitics", corner + ".spef"), target)
            entry["spef_sha256"][corner] = sha256(target)
        entry["parasitics"] = statement(entry)
        print(f"flat_inputs: {level} {stage}, parasitics and netlist from {folder}")
        return entry

    # Otherwise extract or estimate them here
    for name in ["netlist.v"] + [corner + ".spef" for corner in CORNERS]:
        if os.path.lexists(os.path.join(level_dir, name)):
            os.remove(os.path.join(level_dir, name))
    log = os.path.join(level_dir, "extract.log")
    environment = dict(os.environ, FLAT_LEVEL=level, FLAT_DB=database, FLAT_OUT=level_dir, FLAT_STAGE=stage,
                       FLAT_RULES=" ".join(f"{corner} {CORNER_RULES[corner]}" for corner in CORNERS))
    print(f"flat_inputs: {level} {stage}, writing the netlist and parasitics from {database}")
    command = shlex.split(pnr) + ["-log", log, "scripts/flat_extract.tcl"]
    if subprocess.run(command, env=environment, stdout=subprocess.DEVNULL).returncode != 0:
        sys.exit(f"flat_inputs: FAIL {level}: extraction stopped, see {log}")
    entry.update(source="own", rules={corner: rules_file(corner) for corner in CORNERS}, spef_sha256={})
    for corner in CORNERS:
        target = os.path.join(level_dir, corner + ".spef")
        if not os.path.isfile(target):
            sys.exit(f"flat_inputs: FAIL {level}: the extraction wrote no {corner}.spef, see {log}")
        entry["spef_sha256"][corner] = sha256(target)
    entry["parasitics"] = statement(entry)
    return entry


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/checks/inputs")
    parser.add_argument("--pnr", default=os.environ.get("PNR", ""), help="the router's command line")
    parser.add_argument("--top", default="gdr_top",
                        help="build folder and sign-off name of the top: gdr_top, or an ECO's (gdr_top_saturate)")
    parser.add_argument("--chain-build", default="gdr_chain",
                        help="build folder of the partition: gdr_chain, or a later layout of it (gdr_chain_sp)")
    parser.add_argument("--chain-signoff",
                        help="sign-off name of the runs whose parasitics the partition takes; default its build folder")
    args = parser.parse_args()
    if not args.pnr:
        sys.exit("flat_inputs: FAIL no router command (PNR)")

    builds = {"gdr_chain": args.chain_build, "gdr_top": args.top}
    names = {"gdr_chain": args.chain_signoff or args.chain_build, "gdr_top": args.top}
    sources = {level: prepare(level, builds[level], names[level], args.out, args.pnr) for level in LEVELS}
    for level, entry in sources.items():
        for name in ["netlist.v"] + [corner + ".spef" for corner in CORNERS]:
            if not os.path.isfile(os.path.join(args.out, level, name)):
                sys.exit(f"flat_inputs: FAIL {level}: no {name}")
    with open(os.path.join(args.out, "sources.json"), "w") as stream:
        json.dump(sources, stream, indent=2)
    for level, entry in sources.items():
        print(f"flat_inputs: {level}: {entry['stage']} ({entry['database']}), parasitics {entry['parasitics']}")
    print("flat_inputs: PASS")


if __name__ == "__main__":
    main()
