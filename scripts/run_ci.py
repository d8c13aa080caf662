#!/usr/bin/env python3
"""Continuous integration steps

Steps run side by side, a few at a time, each once the steps that it needs
have passed. A step whose needs failed does not run and counts as failed.
Each step's output goes to build/ci/logs/NAME.log; a failed step's log is
printed in full.
"""

import os
import subprocess
import sys
import time

# Each step is a name, a shell command run from the repository root, and the
# steps that must pass first: those whose folders it reads or writes. The
# grade's fill bench copies the saturating ECO's sources where they are there,
# and writes a folder that every grade's tests share; the grade's sources
# (build/grade100) are release 1.4's proofs' copy of release 1.3, and release
# 1.4's sources are release 1.6's start. So the ECO's and the grades' tests run
# one after the other, and each function check follows its own tests.
STEPS = [
    ("model", "python3 -m pytest -q tests/test_model.py", []),
    ("signoff-top-function", "signoff run signoff/gdr_top.toml --only lock,design,bench,coverage,mutants "
     "--out build/ci/signoff_top_function", []),
    ("signoff-chain-design", "signoff run signoff/gdr_chain.toml --only lock,design --out build/ci/signoff_chain_design", []),
    ("bench-xprop", "make -f tb/bench.mk xprop xprop-bad", []),
    ("bench-partition-rule", "make -f tb/bench.mk bench-verilator chain-rule-bad", ["bench-xprop"]),
    ("chain-place", "make chain-place", []),
    ("chain-tests", "make chain-tests", ["chain-place"]),
    ("chain-check-floorplan", "make chain-check-floorplan", ["chain-tests"]),
    ("chain-equivalence", "make chain-equivalence", ["chain-check-floorplan"]),
    ("chain-early", "make chain-early", ["chain-equivalence"]),
    ("top-synth", "make top-synth", ["chain-early"]),
    ("top-early", "signoff run signoff/gdr_top.toml --early build/gdr_top/synth.v --out build/ci/signoff_top_early",
     ["top-synth"]),
    ("eco-tests", "make eco-tests", []),
    ("signoff-saturate-function", "signoff run signoff/gdr_top_saturate.toml --only lock,design,bench,coverage,mutants "
     "--out build/ci/signoff_saturate_function", ["eco-tests"]),
    ("grade-tests", "make grade-tests", ["eco-tests"]),
    ("signoff-grade-function", "signoff run signoff/gdr_top_100.toml --only lock,design,bench,coverage,mutants "
     "--out build/ci/signoff_grade_function", ["grade-tests"]),
    ("lp-tests", "make lp-tests", ["grade-tests"]),
    ("signoff-lp-function", "signoff run signoff/gdr_top_100_lp.toml --only lock,design,bench,coverage,mutants "
     "--out build/ci/signoff_lp_function", ["lp-tests"]),
    ("mo-tests", "make mo-tests", ["lp-tests"]),
    ("eco-map", "make test-eco-map", []),
    ("signoff-mo-function", "signoff run signoff/gdr_top_100_mo.toml --only lock,design,bench,coverage,mutants "
     "--out build/ci/signoff_mo_function", ["mo-tests"]),
    ("picture-marks", "make test-mark-picture", []),
]

# Steps running at once
WORKERS = int(os.environ.get("CI_WORKERS", "4"))
LOGS = os.path.join("build", "ci", "logs")


def main():
    names = [name for name, _, _ in STEPS]
    for name, _, needs in STEPS:
        for need in needs:
            if need not in names or names.index(need) >= names.index(name):
                raise SystemExit(f"[ci] step {name} needs {need}, which is not an earlier step")
    os.makedirs(LOGS, exist_ok=True)
    # Record every source's content date once, before makes run side by side,
    # so that none of them finds a source that it takes for new
    subprocess.run([sys.executable, "scripts/content_dates.py"], check=True)
    waiting = list(STEPS)
    running = {}
    passed, failed = [], []
    start_all = time.time()
    while waiting or running:
        # Steps whose needs failed do not run
        for step in list(waiting):
            name, command, needs = step
            missed = [need for need in needs if need in failed]
            if missed:
                waiting.remove(step)
                failed.append(name)
                print(f"[ci] {name}: FAILED, not run because {', '.join(missed)} failed", flush=True)
        # Start the steps whose needs passed, in the order given
        for step in list(waiting):
            if len(running) >= WORKERS:
                break
            name, command, needs = step
            if all(need in passed for need in needs):
                waiting.remove(step)
                log_path = os.path.join(LOGS, f"{name}.log")
                log = open(log_path, "w")
                print(f"[ci] {name}: {command}", flush=True)
                process = subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
                running[name] = (process, log, log_path, time.time())
        # Collect the steps that ended
        for name in list(running):
            process, log, log_path, start = running[name]
            if process.poll() is None:
                continue
            log.close()
            del running[name]
            seconds = time.time() - start
            if process.returncode == 0:
                passed.append(name)
                print(f"[ci] {name}: passed in {seconds:.0f} s", flush=True)
            else:
                failed.append(name)
                with open(log_path) as handle:
                    sys.stdout.write(handle.read())
                print(f"[ci] {name}: FAILED (exit {process.returncode}) in {seconds:.0f} s, log {log_path}",
                      flush=True)
        if running and not any(running[name][0].poll() is not None for name in running):
            time.sleep(1)
        elif waiting and not running and not any(all(n in passed for n in s[2]) for s in waiting):
            # Nothing runs and nothing can start: a need that never ran
            for name, _, _ in waiting:
                failed.append(name)
                print(f"[ci] {name}: FAILED, its needs never passed", flush=True)
            waiting = []
    if failed:
        print("[ci] failed steps: " + ", ".join(failed))
    print(f"{len(passed)} passed, {len(failed)} failed, {time.time() - start_all:.0f} s with {WORKERS} at once")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
