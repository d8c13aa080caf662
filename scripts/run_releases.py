#!/usr/bin/env python3
"""Every release built and signed off in a row"""

import argparse
import csv
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

from flat_clocks import RUN_RECORD, changes_text, git, run_commit, table, tree_changes
from steps import Step, check_order, run_steps

# Each release is its make targets' prefix, the releases whose layouts it needs,
# the releases whose judging it follows, and its sign-off configurations.
# Layouts run one at a time, since they share the partitions' builds. A judge
# follows another where it reads that one's results or shares its folders: the
# top of release 1.4 and release 1.4's power read the partition's sign-off of
# release 1.3, the grades' fill bench writes one folder for releases 1.3 to 1.5,
# and release 1.6's levels check and flat timing read the partition's sign-off
# of release 1.5. Release 1.8 lays out again on release 1.7's sources and
# frozen against its routed top, and signs off on its partition's sign-off.
RELEASES = [
    ("1.2", "signoff", [], [], ["gdr_chain", "gdr_top", "gdr_top_saturate", "gdr_top_saturate_clear"]),
    ("1.3", "grade", ["signoff"], [], ["gdr_chain_100", "gdr_top_100"]),
    ("1.4", "lp", ["grade"], ["grade"], ["gdr_top_100_lp"]),
    ("1.5", "sp", ["signoff", "lp"], ["lp"], ["gdr_chain_100_sp", "gdr_top_100_sp"]),
    ("1.6", "mo", ["sp"], ["sp"], ["gdr_top_100_mo", "gdr_top_100_mo_clear"]),
    ("1.7", "deep", ["signoff", "sp"], [], ["gdr_chain_deep", "gdr_top_deep"]),
    ("1.8", "deep-r2", ["deep"], ["deep"], ["gdr_top_deep_r2", "gdr_top_deep_r2_clear"]),
]

OUT = os.path.join("build", "releases")
TAIL = 40
STAND_IN_SECONDS = {"layout": 1.0, "judge": 2.5}


def steps_of(options):
    """The layout and judge steps, and the command of each."""
    steps = []
    for release, prefix, layouts, judges, _ in RELEASES:
        for part in ("layout", "judge"):
            name = f"{prefix}-{part}"
            if options.stand_in:
                command = ["python3", "scripts/run_releases.py", "--stand-in", options.stand_in, "--step", name]
                command += ["--fail", name] if name in options.fail else []
                for config in options.fail_verdict:
                    command += ["--fail-verdict", config]
            else:
                command = ["make", "--no-print-directory", name, f"THREADS={options.threads}"]
                if part == "judge":
                    command += [f"RUN={options.run}"]
                    command += [f"SIGNOFF_FLAGS={options.signoff_flags}"] if options.signoff_flags else []
            if part == "layout":
                step = Step(name, shlex.join(command), [f"{other}-layout" for other in layouts], pool="layout")
            else:
                step = Step(name, shlex.join(command), [f"{prefix}-layout"], [f"{other}-judge" for other in judges],
                            pool="judge")
            step.release = release
            steps.append(step)
    return steps


def def_path(config):
    """The final DEF that a sign-off configuration judges, or None without its file."""
    try:
        with open(os.path.join("signoff", f"{config}.toml"), "rb") as stream:
            return tomllib.load(stream)["files"]["def"]
    except (OSError, KeyError, tomllib.TOMLDecodeError):
        return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def verdict(root, config, path, digest, since):
    """The last line of the configuration's sign-off in this run, from its report."""
    report = os.path.join(root, "build", "signoff", config, "report.json")
    try:
        if os.path.getmtime(report) < since:
            return "no sign-off in this run"
        with open(report) as stream:
            data = json.load(stream)
    except (OSError, ValueError):
        return "no sign-off report"
    if path and data.get("inputs", {}).get(path) != digest:
        return "sign-off of another DEF"
    return f"SIGNOFF {data.get('verdict', 'unknown')}"


def known_targets():
    """The targets that make knows, read from its database without running a recipe."""
    result = subprocess.run(["make", "-pq", "--no-print-directory", "releases-no-such-target"],
                            capture_output=True, text=True)
    names, skip = set(), False
    for line in result.stdout.splitlines():
        if line.startswith("# Not a target:"):
            skip = True
            continue
        match = re.match(r"^([A-Za-z0-9_.%-]+):(?:\s|$)", line)
        if match and not skip:
            names.add(match.group(1))
        skip = False
    return names


def the_commit(options):
    """The commit of this run: HEAD, on a tree without changes, where the record does not
    give the run another commit."""
    head = git("rev-parse", "--short", "HEAD").strip()
    changed = tree_changes()
    if changed:
        raise ValueError(f"the working tree has changes to {changes_text(changed)}")
    recorded = run_commit(options.run)
    if recorded != head:
        raise ValueError(f"{RUN_RECORD} has run {options.run} at {recorded}, and HEAD is {head}")
    return head


def plan(steps, options, commit):
    print(f"[releases] run {options.run} at commit {commit}")
    print(f"[releases] layouts one at a time, at most {options.jobs} judges at once, THREADS={options.threads}, "
          f"SIGNOFF_FLAGS={options.signoff_flags or '(none)'}, logs in {os.path.join(options.out, 'logs')}")
    known = set() if options.stand_in else known_targets()
    for step in steps:
        waits = [f"needs {', '.join(step.needs)}"] if step.needs else []
        waits += [f"follows {', '.join(step.after)}"] if step.after else []
        missing = "" if options.stand_in or step.name in known else " (no such make target yet)"
        print(f"  {step.release}  {step.name:14} {step.pool:6} {'; '.join(waits) or 'starts at once'}{missing}")
        print(f"        {step.command}")
    rows = []
    for release, _, _, _, configs in RELEASES:
        for config in configs:
            path = def_path(config)
            rows.append([release, config, path or f"none: no signoff/{config}.toml",
                         f"build/signoff/{config}/report.json"])
    for line in table(rows, ["Release", "Configuration", "Final DEF", "Sign-off report"]):
        print(f"  {line}")


def summary(steps, passed, failed, times, options, commit):
    """Each configuration's final DEF and verdict, written to summary.csv and printed."""
    root = options.stand_in or "."
    rows, bad = [], []
    status = {step.name: "passed" if step.name in passed else "failed" if step.name in times else "not run"
              for step in steps}
    for release, prefix, _, _, configs in RELEASES:
        judge = f"{prefix}-judge"
        for config in configs:
            path = def_path(config) or (f"build/{config}/final.def" if options.stand_in else None)
            full = os.path.join(root, path) if path else None
            digest = sha256(full) if full and os.path.isfile(full) else ""
            if judge in times:
                result = verdict(root, config, path, digest, times[judge][0])
            else:
                result = "not run"
            if result != "SIGNOFF PASS":
                bad.append(config)
            rows.append({"run": options.run, "commit": commit, "release": release, "configuration": config,
                         "def": path or f"no signoff/{config}.toml", "sha256": digest, "verdict": result,
                         "layout": status[f"{prefix}-layout"], "judge": status[judge]})
    with open(os.path.join(options.out, "summary.csv"), "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    lines = table([[row["release"], row["configuration"], row["def"], row["sha256"][:8] or "-", row["verdict"],
                    row["layout"], row["judge"]] for row in rows],
                  ["Release", "Configuration", "Final DEF", "sha256", "Verdict", "Layout", "Judge"])
    print("\n".join(lines))
    print(f"run {options.run} at commit {commit}, summary in {os.path.join(options.out, 'summary.csv')}")
    return bad


def write_steps(steps, passed, times, out):
    with open(os.path.join(out, "steps.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["step", "pool", "result", "start", "end"])
        for step in steps:
            result = "passed" if step.name in passed else "failed" if step.name in times else "not run"
            start, end = times.get(step.name, ("", ""))
            writer.writerow([step.name, step.pool, result, start, end])


def check_steps(steps, path, jobs):
    """Check a run's step times: one layout at a time, each judge after its layout and the
    judges it follows, at most jobs judges at once, and judges beside later layouts."""
    with open(path, newline="") as stream:
        rows = {row["step"]: row for row in csv.DictReader(stream)}
    spans = {name: (float(row["start"]), float(row["end"])) for name, row in rows.items() if row["start"]}
    problems = []

    def overlap(first, second):
        return spans[first][0] < spans[second][1] and spans[second][0] < spans[first][1]

    layouts = [step.name for step in steps if step.pool == "layout" and step.name in spans]
    judges = [step.name for step in steps if step.pool == "judge" and step.name in spans]
    problems += [f"{first} and {second} ran at once" for index, first in enumerate(layouts)
                 for second in layouts[index + 1:] if overlap(first, second)]
    for step in steps:
        if step.name in spans:
            problems += [f"{step.name} started before {other} ended" for other in step.needs + step.after
                         if spans[step.name][0] < spans[other][1]]
    events = sorted([(spans[name][0], 1) for name in judges] + [(spans[name][1], -1) for name in judges])
    most = running = 0
    for _, change in events:
        running += change
        most = max(most, running)
    if most > jobs:
        problems.append(f"{most} judges ran at once, over {jobs}")
    beside = [f"{judge} beside {layout}" for judge in judges for layout in layouts if overlap(judge, layout)]
    if not beside:
        problems.append("no judge ran beside a layout")
    for problem in problems:
        print(f"FAIL steps: {problem}")
    if not problems:
        print(f"ok   steps: layouts one at a time, at most {most} of {jobs} judges at once, {len(beside)} judges "
              f"beside a layout ({beside[0]}, ...)")
    return 1 if problems else 0


def stand_in(options):
    """A step's stand-in: a layout writes its release's DEFs, a judge their reports."""
    prefix, part = options.step.rsplit("-", 1)
    release = next(entry for entry in RELEASES if entry[1] == prefix)
    print(f"stand-in {options.step}: release {release[0]}, {part}", flush=True)
    time.sleep(STAND_IN_SECONDS[part])
    if options.step in options.fail:
        print(f"stand-in {options.step}: FAIL, as the test asks")
        return 1
    for config in release[4]:
        path = def_path(config) or f"build/{config}/final.def"
        full = os.path.join(options.stand_in, path)
        if part == "layout":
            os.makedirs(os.path.dirname(full), exist_ok=True)
            with open(full, "w") as stream:
                stream.write(f"stand-in layout of {config}\n")
            print(f"stand-in {options.step}: wrote {full}")
            continue
        outcome = "FAIL" if config in options.fail_verdict else "PASS"
        report = os.path.join(options.stand_in, "build", "signoff", config, "report.json")
        os.makedirs(os.path.dirname(report), exist_ok=True)
        with open(report, "w") as stream:
            json.dump({"name": config, "verdict": outcome, "inputs": {path: sha256(full)}}, stream)
        print(f"stand-in {options.step}: {config}")
        print(f"SIGNOFF {outcome}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("RELEASE_JOBS", "2")),
                        help="judges at once (RELEASE_JOBS)")
    parser.add_argument("--threads", default=os.environ.get("THREADS", "4"), help="THREADS of every step")
    parser.add_argument("--signoff-flags", default=os.environ.get("SIGNOFF_FLAGS", ""),
                        help="SIGNOFF_FLAGS of the judges, such as --record")
    parser.add_argument("--run", default=os.environ.get("RUN", "local"), help="name of the run")
    parser.add_argument("--dry-run", action="store_true", help="print the plan and run nothing")
    parser.add_argument("--stand-in", metavar="FOLDER",
                        help="run stand-ins of the steps, which write into FOLDER, to test the runner")
    parser.add_argument("--fail", action="append", default=[], metavar="STEP", help="a stand-in that fails")
    parser.add_argument("--fail-verdict", action="append", default=[], metavar="CONFIGURATION",
                        help="a configuration whose stand-in sign-off fails")
    parser.add_argument("--check-steps", metavar="CSV", help="check the step times of a run's steps.csv")
    parser.add_argument("--step", help=argparse.SUPPRESS)
    options = parser.parse_args()
    if options.step:
        return stand_in(options)
    options.out = options.stand_in or OUT

    steps = steps_of(options)
    check_order(steps, "releases")
    if options.check_steps:
        return check_steps(steps, options.check_steps, options.jobs)
    try:
        commit = the_commit(options)
    except ValueError as error:
        if not (options.dry_run or options.stand_in):
            print(f"[releases] FAIL no commit names run {options.run}: {error}")
            return 1
        print(f"[releases] no commit names run {options.run}: {error}")
        commit = "unknown"
    if options.dry_run:
        plan(steps, options, commit)
        return 0

    os.makedirs(options.out, exist_ok=True)
    if not options.stand_in:
        # Record every source's content date once, before makes run side by side
        subprocess.run([sys.executable, "scripts/content_dates.py"], check=True)
    start_all = time.time()
    passed, failed, times = run_steps(steps, {"layout": 1, "judge": options.jobs},
                                      os.path.join(options.out, "logs"), "releases", tail=TAIL)
    write_steps(steps, passed, times, options.out)
    bad = summary(steps, passed, failed, times, options, commit)
    if failed:
        print("[releases] failed steps: " + ", ".join(failed))
    if bad:
        print("[releases] not signed off: " + ", ".join(bad))
    print(f"{len(passed)} passed, {len(failed)} failed, {len(bad)} of {sum(len(entry[4]) for entry in RELEASES)} "
          f"configurations not signed off, {time.time() - start_all:.0f} s with at most {options.jobs} judges at once")
    return 1 if failed or bad else 0


if __name__ == "__main__":
    sys.exit(main())
