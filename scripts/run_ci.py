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

from steps import Step, check_order, run_steps

# Each step is a name, a shell command run from the repository root, and the
# steps that must pass first: those whose folders it reads or writes. The
# grade's fill bench copies the saturating ECO's sources where they are there,
# and writes a folder that every grade's tests share; the grade's sources
# (build/grade100) are release 1.4's proofs' copy of release 1.3, and release
# 1.4's sources are release 1.6's start. So the ECO's and the grades' tests run
# one after the other, and each function check follows its own tests. Release
# 1.7's tests read the ECO's copy of release 1.2 (the single-stall search,
# deep-stall-figures, runs with the release's sign-off, not here), and its top
# is synthesized on release 1.5's partition, whose layout reads release 1.4's
# sources. Release 1.8, the derivative laid out again, has release 1.7's
# sources, so its early sign-off stands in for release 1.7's. The output clear
# ECO's sources of each release are made in folders of their own.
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
    ("sector-enable-proof", "make formal-sector-enable", ["lp-tests"]),
    ("eco-map", "make test-eco-map", []),
    ("signoff-mo-function", "signoff run signoff/gdr_top_100_mo.toml --only lock,design,bench,coverage,mutants "
     "--out build/ci/signoff_mo_function", ["mo-tests"]),
    ("picture-marks", "make test-mark-picture", []),
    ("releases-runner", "make test-releases test-releases-bad", []),
    ("deep-tests", "make deep-function-tests deep-bench-stall deep-bench-stall-released deep-bench-limits "
     "deep-bench-limits-bad", ["eco-tests"]),
    ("signoff-deep-function", "signoff run signoff/gdr_top_deep.toml --only lock,design,bench,coverage,mutants "
     "--out build/ci/signoff_deep_function", ["deep-tests"]),
    ("sp-partition", "make sp-partition", ["lp-tests"]),
    ("deep-chain-early", "signoff run signoff/gdr_chain_deep.toml --early build/gdr_chain_sp/synth.v "
     "--out build/ci/signoff_deep_chain_early", ["sp-partition", "deep-tests"]),
    ("deep-r2-synth", "make deep-r2-synth", ["sp-partition", "deep-tests"]),
    ("deep-r2-early", "signoff run signoff/gdr_top_deep_r2.toml --early build/gdr_top_deep_r2/synth.v "
     "--out build/ci/signoff_deep_r2_early", ["deep-r2-synth"]),
    ("clear-bench", "make clear-bench clear-bench-bad", ["mo-tests"]),
    ("signoff-clear-function", "make clear-sources && signoff run signoff/gdr_top_saturate_clear.toml "
     "--only lock,design,bench,coverage,mutants --out build/ci/signoff_clear_function", []),
    ("signoff-mo-clear-function", "make mo-clear-sources && signoff run signoff/gdr_top_100_mo_clear.toml "
     "--only lock,design,bench,coverage,mutants --out build/ci/signoff_mo_clear_function", []),
    ("signoff-deep-r2-clear-function", "make deep-r2-clear-sources && signoff run signoff/gdr_top_deep_r2_clear.toml "
     "--only lock,design,bench,coverage,mutants --out build/ci/signoff_deep_r2_clear_function", []),
]

# Steps running at once
WORKERS = int(os.environ.get("CI_WORKERS", "4"))
LOGS = os.path.join("build", "ci", "logs")


def main():
    steps = [Step(name, command, needs) for name, command, needs in STEPS]
    check_order(steps, "ci")
    # Record every source's content date once, before makes run side by side,
    # so that none of them finds a source that it takes for new
    subprocess.run([sys.executable, "scripts/content_dates.py"], check=True)
    start_all = time.time()
    passed, failed, _ = run_steps(steps, {"steps": WORKERS}, LOGS, "ci")
    if failed:
        print("[ci] failed steps: " + ", ".join(failed))
    print(f"{len(passed)} passed, {len(failed)} failed, {time.time() - start_all:.0f} s with {WORKERS} at once")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
