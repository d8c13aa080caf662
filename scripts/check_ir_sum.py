#!/usr/bin/env python3
"""Static IR drop, both levels added"""

import argparse
import glob
import hashlib
import json
import os
import re
import sys

LEVELS = ("gdr_chain", "gdr_top")
LIMIT_PCT = 3.0
DROP_TEXT = re.compile(r"^\s*([\d.eE+-]+) %")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def latest_ir_run(level, folders):
    """Newest report.json of this level whose ir check ran."""
    found = []
    for report in folders:
        try:
            with open(report) as stream:
                data = json.load(stream)
        except (OSError, ValueError):
            continue
        if data.get("name") == level and "ir" in data.get("checks", {}):
            found.append((os.path.getmtime(report), report, data))
    if not found:
        return None, None
    _, report, data = max(found, key=lambda entry: entry[0])
    return report, data


def rail_drops(report, data):
    """{net: drop in percent} from the ir check's items drop/NET."""
    check = data["checks"]["ir"]
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = DROP_TEXT.match(item.get("text", ""))
        if not found:
            raise ValueError(f"{report}: unparsed ir item {name}: '{item.get('text')}'")
        drops[name.split("/", 1)[1]] = float(found.group(1))
    if not drops:
        raise ValueError(f"{report}: the ir check gives no drop per net (status {check.get('status')})")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report-json", action="append", metavar="LEVEL=FILE",
                        help="a level's report.json; default its newest sign-off run with an ir check")
    parser.add_argument("--report", default="build/checks/ir_sum.txt")
    parser.add_argument("--top", default="gdr_top",
                        help="build folder and sign-off name of the top: gdr_top, or an ECO's (gdr_top_saturate)")
    parser.add_argument("--chain", default="gdr_chain",
                        help="sign-off name of the partition: gdr_chain, or a grade's (gdr_chain_100)")
    parser.add_argument("--chain-build", default="gdr_chain",
                        help="build folder of the partition: gdr_chain, or a later layout of it (gdr_chain_sp)")
    args = parser.parse_args()
    builds = {"gdr_chain": args.chain_build, "gdr_top": args.top}
    names = {"gdr_chain": args.chain, "gdr_top": args.top}

    given = dict(item.split("=", 1) for item in args.report_json or [])
    folders = sorted(set(glob.glob("build/*/report.json") + glob.glob("build/signoff/*/report.json")))
    lines = []
    failures = []
    drops = {}

    def say(text=""):
        print(text)
        lines.append(text)

    # Read each level's drop per rail
    for level in LEVELS:
        if level in given:
            report, data = latest_ir_run(names[level], [given[level]])
        else:
            report, data = latest_ir_run(names[level], folders)
        if report is None:
            failures.append(f"{level}: no sign-off run with an ir check")
            continue
        try:
            drops[level] = rail_drops(report, data)
        except ValueError as error:
            failures.append(f"{level}: {error}")
            continue
        say(f"{level}: {report}, ir check {data['checks']['ir'].get('status')}, "
            + ", ".join(f"{net} {value:.4f}%" for net, value in sorted(drops[level].items())))

        # The run must be of the layout that is there now
        final_def = f"build/{builds[level]}/final.def"
        run_sha = data.get("inputs", {}).get(final_def)
        if not os.path.isfile(final_def):
            failures.append(f"{level}: no {final_def}")
        elif run_sha != sha256(final_def):
            failures.append(f"{level}: {report} was not run on the present {final_def}")

    # Add the partition's drop to the top's, rail by rail
    if len(drops) == len(LEVELS):
        rails = sorted(set(drops["gdr_chain"]) | set(drops["gdr_top"]))
        say()
        say(f"{'rail':6} {'top %':>8} {'partition %':>12} {'sum %':>8}")
        for rail in rails:
            if rail not in drops["gdr_chain"] or rail not in drops["gdr_top"]:
                failures.append(f"rail {rail} has a figure at one level only")
                continue
            total = drops["gdr_top"][rail] + drops["gdr_chain"][rail]
            say(f"{rail:6} {drops['gdr_top'][rail]:8.4f} {drops['gdr_chain'][rail]:12.4f} {total:8.4f}")
            if total > LIMIT_PCT:
                failures.append(f"rail {rail}: {total:.4f}% over {LIMIT_PCT}%")

    for failure in failures:
        say(f"FAIL {failure}")
    say("ir sum: " + ("FAIL" if failures else "PASS"))
    os.makedirs(os.path.dirname(args.report), exist_ok=True)
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
