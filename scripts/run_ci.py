#!/usr/bin/env python3
"""Continuous integration steps"""

import subprocess
import sys
import time

# Each step is a name and a shell command, run from the repository root.
STEPS = [
    ("model", "python3 -m pytest -q tests/test_model.py"),
    ("signoff-top-function", "signoff run signoff/gdr_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top_function"),
    ("signoff-chain-design", "signoff run signoff/gdr_chain.toml --only lock,design --out build/ci/signoff_chain_design"),
    ("bench-xprop", "make -f tb/bench.mk xprop xprop-bad"),
    ("bench-partition-rule", "make -f tb/bench.mk bench-verilator chain-rule-bad"),
    ("chain-place", "make chain-place"),
    ("chain-tests", "make chain-tests"),
    ("chain-check-floorplan", "make chain-check-floorplan"),
    ("chain-equivalence", "make chain-equivalence"),
    ("chain-early", "make chain-early"),
    ("top-synth", "make top-synth"),
    ("top-early", "signoff run signoff/gdr_top.toml --early build/gdr_top/synth.v --out build/ci/signoff_top_early"),
    ("eco-tests", "make eco-tests"),
    ("signoff-saturate-function", "signoff run signoff/gdr_top_saturate.toml --only lock,design,bench,coverage,mutants "
     "--out build/ci/signoff_saturate_function"),
    ("grade-tests", "make grade-tests"),
    ("signoff-grade-function", "signoff run signoff/gdr_top_100.toml --only lock,design,bench,coverage,mutants "
     "--out build/ci/signoff_grade_function"),
    ("lp-tests", "make lp-tests"),
    ("signoff-lp-function", "signoff run signoff/gdr_top_100_lp.toml --only lock,design,bench,coverage,mutants "
     "--out build/ci/signoff_lp_function"),
    ("mo-tests", "make mo-tests"),
    ("eco-map", "make test-eco-map"),
    ("signoff-mo-function", "signoff run signoff/gdr_top_100_mo.toml --only lock,design,bench,coverage,mutants "
     "--out build/ci/signoff_mo_function"),
    ("picture-marks", "make test-mark-picture"),
]


def main():
    passed = 0
    failed = []
    for name, command in STEPS:
        print(f"[ci] {name}: {command}", flush=True)
        start = time.time()
        result = subprocess.run(command, shell=True)
        seconds = time.time() - start
        if result.returncode == 0:
            passed += 1
            print(f"[ci] {name}: passed in {seconds:.0f} s", flush=True)
        else:
            failed.append(name)
            print(f"[ci] {name}: FAILED (exit {result.returncode}) in {seconds:.0f} s", flush=True)
    if failed:
        print("[ci] failed steps: " + ", ".join(failed))
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
