# Release 1.6: COUNTER_CLEAR reads the overflow status

# Release 1.4's sources with the patches of eco/status on top, built by the
# grade's rules into a folder of their own. The locked testbench in tb/ stays
# as it is, and releases 1.2 to 1.5 keep it.
MO_DIR := eco/status
MO_TOP := gdr_top_100_mo
MO_BUILD := build/grade100_mo
MO_SRC := $(MO_BUILD)/src
MO_PATCHES := $(LP_PATCHES) $(sort $(wildcard $(MO_DIR)/*.patch))
MO_GRADE := GRADE_BUILD=$(MO_BUILD) GRADE_TOP=$(MO_TOP) GRADE_PATCHES="$(MO_PATCHES)"
MO_ECO := ECO_BUILD=$(MO_BUILD) ECO_PATCHES="$(MO_PATCHES)" ECO_DESIGN_FLAGS="--period $(GRADE_PERIOD_NS)" \
  ECO_PERIOD=+period_ns=$(GRADE_PERIOD_NS)
MO_PERIOD := +period_ns=$(GRADE_PERIOD_NS)

# Release 1.5 is release 1.4's RTL laid out again, so its RTL is release 1.4's copy
MO_RELEASED_SRC := $(LP_BUILD)/src

.PHONY: mo-sources mo-tests mo-model mo-model-bad mo-bench mo-bench-unit mo-bench-status mo-bench-status-bad \
        mo-bench-bad mo-formal mo-formal-bad mo-bench-diff

mo-sources:
	@$(MAKE) --no-print-directory grade-sources $(MO_GRADE)

# Every test target, then a summary that fails if any target failed
MO_TEST_TARGETS := mo-model mo-model-bad mo-bench mo-bench-unit mo-bench-status mo-bench-status-bad mo-bench-bad \
  mo-formal mo-formal-bad mo-bench-diff

mo-tests: mo-sources lp-sources
	@failed=""; start=$$(date +%s); \
	for target in $(MO_TEST_TARGETS); do \
	  $(MAKE) -s --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	echo "mo tests: $$(echo $$failed | wc -w) of $(words $(MO_TEST_TARGETS)) targets failed$${failed:+:$$failed}," \
	  "$$(( $$(date +%s) - start )) s"; \
	[ -z "$$failed" ]

# Reference model tests on the patched copy
mo-model: mo-sources
	@$(MAKE) -s --no-print-directory eco-model $(MO_ECO)

# The status tests on release 1.4's model, which reads 0 at COUNTER_CLEAR, must fail
mo-model-bad: mo-sources lp-sources
	@echo "== mo model-bad: the status tests on release 1.4's model must fail"
	@rm -rf $(MO_BUILD)/model/released
	@mkdir -p $(MO_BUILD)/model/released
	@cp -r $(MO_RELEASED_SRC)/model $(MO_SRC)/tests $(MO_BUILD)/model/released/
	@cd $(MO_BUILD)/model/released && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider \
	  tests/test_model.py -k status > ../released.log 2>&1; status=$$?; \
	tail -n 1 ../released.log; \
	if [ $$status -eq 1 ] && tail -n 1 ../released.log | grep -Eq '^[0-9]+ failed, .*deselected in '; then \
	  echo "mo-model-bad: failed as it must"; \
	else echo "mo-model-bad: release 1.4's model passed every status test or did not run"; exit 1; fi

# The locked bench with the bench patch, every run in both simulators
mo-bench: mo-sources
	@failed=0; \
	$(MAKE) -s -C $(MO_SRC) -f tb/bench.mk bench PERIOD=$(MO_PERIOD) THREADS=$(THREADS) || failed=$$((failed + 1)); \
	$(MAKE) -s -C $(MO_SRC) -f tb/bench.mk bench-verilator PERIOD=$(MO_PERIOD) THREADS=$(THREADS) || failed=$$((failed + 1)); \
	echo "mo-bench: $$failed of 2 simulators failed"; [ $$failed -eq 0 ]

# Run a bench for every seed in the simulator, then build it in Verilator and run every seed there
# $(call mo_runs,NAME,TOP,FOLDER,SEEDS)
define mo_runs
	failed=0; \
	for seed in $(4); do \
	  echo "== $(1), seed $$seed"; \
	  start=$$(date +%s.%N); \
	  $(SIM_BENCH) -f $(3)/files.f --top $(2) --seed $$seed +seed=$$seed $(MO_PERIOD) \
	    > $(3)/seed$$seed.log 2> $(3)/seed$$seed.err; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	  grep '^\[' $(3)/seed$$seed.log | tail -n 1 || true; \
	  ( $(call eco_judge,$(3)/seed$$seed.log,$(1) seed $$seed) ) || failed=$$((failed + 1)); \
	done; \
	echo "== $(1), verilator build"; \
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) --top-module $(2) \
	  -Mdir $(3)/verilator -f $(3)/files.f > $(3)/verilator_build.log 2>&1 \
	  || { tail -n 30 $(3)/verilator_build.log; echo "$(1): verilator build failed"; exit 1; }; \
	for seed in $(4); do \
	  start=$$(date +%s.%N); \
	  $(3)/verilator/V$(2) +seed=$$seed $(MO_PERIOD) > $(3)/verilator_seed$$seed.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	  ( $(call eco_judge,$(3)/verilator_seed$$seed.log,$(1) verilator seed $$seed) ) || failed=$$((failed + 1)); \
	done; \
	echo "$(1): $$failed of $$(( 2 * $(words $(4)) )) runs failed"; [ $$failed -eq 0 ]
endef

# Unit bench of the counters
MO_UNIT_BUILD := $(MO_BUILD)/bench_unit
MO_UNIT_TB := $(MO_DIR)/gdr_status_unit_tb.sv
MO_UNIT_SEEDS := 1 2 3

mo-bench-unit: mo-sources
	@mkdir -p $(MO_UNIT_BUILD)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(MO_SRC)/rtl/gdr_pkg.sv $(MO_SRC)/rtl/gdr_clock_gate.sv \
	  $(MO_SRC)/rtl/gdr_counters.sv $(MO_UNIT_TB) $(addprefix -v ,$(GRADE_CELL_MODELS)) > $(MO_UNIT_BUILD)/files.f
	@$(call mo_runs,status unit bench,gdr_status_unit_tb,$(MO_UNIT_BUILD),$(MO_UNIT_SEEDS))

# Top-level status bench, also run by sign-off as a bench of the top
MO_STATUS_BUILD := $(MO_BUILD)/bench_status
MO_STATUS_TB := $(MO_DIR)/gdr_status_tb.sv
MO_STATUS_SEEDS := 1 2

# File list of the top-level bench on a design file's RTL: $(call mo_status_files,DESIGN_JSON,LIST)
define mo_status_files
	@mkdir -p $(dir $(2))
	@{ printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY=; \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(1); \
	  printf '%s\n' $(MO_STATUS_TB) $(addprefix -v ,$(ECO_KIT_MODELS)); } > $(2)
endef

mo-bench-status: mo-sources
	$(call mo_status_files,$(MO_BUILD)/design.json,$(MO_STATUS_BUILD)/files.f)
	@$(call mo_runs,status bench,gdr_status_tb,$(MO_STATUS_BUILD),$(MO_STATUS_SEEDS))

# The status bench on a broken copy of the register file must fail with the given message
# $(call mo_status_case,NAME,EXPECTED)
MO_STATUS_BAD_BUILD := $(MO_BUILD)/bench_status_broken

define mo_status_case
	@mkdir -p $(MO_STATUS_BAD_BUILD)/$(1)
	@sed -f tests/cases/$(1).sed $(MO_SRC)/rtl/gdr_registers.sv > $(MO_STATUS_BAD_BUILD)/$(1)/gdr_registers.sv
	@if cmp -s $(MO_SRC)/rtl/gdr_registers.sv $(MO_STATUS_BAD_BUILD)/$(1)/gdr_registers.sv; then \
	  echo "FAIL $(1): the edit changed nothing"; exit 1; fi
	@sed 's|^$(MO_SRC)/rtl/gdr_registers.sv$$|$(MO_STATUS_BAD_BUILD)/$(1)/gdr_registers.sv|' \
	  $(MO_STATUS_BUILD)/files.f > $(MO_STATUS_BAD_BUILD)/$(1)/files.f
	@grep -qx '$(MO_STATUS_BAD_BUILD)/$(1)/gdr_registers.sv' $(MO_STATUS_BAD_BUILD)/$(1)/files.f \
	  || { echo "FAIL $(1): the file list does not name the broken copy"; exit 1; }
	@log=$(MO_STATUS_BAD_BUILD)/$(1)/bench.log; \
	$(SIM_BENCH) -f $(MO_STATUS_BAD_BUILD)/$(1)/files.f --top gdr_status_tb --seed 1 +seed=1 $(MO_PERIOD) \
	  > $$log 2> $${log%.log}.err; \
	if ! grep -q 'BENCH FAIL' $$log && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "FAIL $(1): the bench passed on a broken register file"; exit 1; \
	elif grep -m1 '^BENCH FAIL cycle' $$log | grep -Eq "$(2)"; then \
	  echo "ok   $(1): $$(grep -m1 '^BENCH FAIL cycle' $$log | cut -c1-120)"; \
	else \
	  echo "FAIL $(1): failed, but not first on '$(2)' ($$log)"; exit 1; \
	fi
endef

mo-bench-status-bad: mo-sources
	@echo "== mo bench-status-bad: the status bench on broken register files must fail"
	$(call mo_status_files,$(MO_BUILD)/design.json,$(MO_STATUS_BUILD)/files.f)
	$(call mo_status_case,registers_unaligned_read_okay,read of unlisted offset 19 answers response 0 with data)
	$(call mo_status_case,registers_error_read_data,read of unlisted offset [0-9a-f]+ answers response 2 with data 00000028)
	$(call mo_status_case,registers_aw_open_with_response,awready 1 and wready 0 while a write response waits for bready)
	$(call mo_status_case,registers_b_dropped_without_bready,write response withdrawn while bready is low)
	$(call mo_status_case,registers_ar_open_with_response,arready while a read response waits for rready)
	$(call mo_status_case,registers_read_data_reloaded,read response changed to data 00000028 response 0 while rready is low)
	$(call mo_status_case,registers_r_dropped_without_rready,read response withdrawn while rready is low)
	@echo "mo-bench-status-bad: failed as it must"

# Both benches on release 1.5's RTL, whose COUNTER_CLEAR reads 0, must fail at a COUNTER_CLEAR read
MO_BAD_BUILD := $(MO_BUILD)/bench_released
MO_BAD_RUNS := overflow axi

mo-bench-bad: mo-sources lp-sources
	@echo "== mo bench-bad: the patched benches on release 1.5's RTL must fail"
	@mkdir -p $(MO_BAD_BUILD)
	@{ printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY=; \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(LP_BUILD)/design.json; \
	  printf '%s\n' $(MO_SRC)/tb/gdr_tb_pkg.sv $(MO_SRC)/tb/gdr_tb.sv $(MO_SRC)/tests/cases/chain_input_check.sv \
	    $(addprefix -v ,$(ECO_KIT_MODELS)); } > $(MO_BAD_BUILD)/locked.f
	$(call mo_status_files,$(LP_BUILD)/design.json,$(MO_BAD_BUILD)/status.f)
	@failed=0; \
	for run in $(MO_BAD_RUNS); do \
	  log=$(MO_BAD_BUILD)/$$run.log; \
	  $(SIM_BENCH) -f $(MO_BAD_BUILD)/locked.f --top gdr_tb --seed 1 +test=$$run $(MO_PERIOD) > $$log 2> $${log%.log}.err; \
	  if ! grep -q 'BENCH FAIL' $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "FAIL locked bench +test=$$run: passed on release 1.5's RTL"; failed=$$((failed + 1)); \
	  elif grep -Eq '^BENCH FAIL cycle [0-9]+: COUNTER_CLEAR reads 00000000, expected overflow status' $$log; then \
	    echo "ok   locked bench +test=$$run: $$(grep -m1 '^BENCH FAIL cycle' $$log | cut -c1-120)"; \
	  else echo "FAIL locked bench +test=$$run: failed, but not at a COUNTER_CLEAR read ($$log)"; failed=$$((failed + 1)); fi; \
	done; \
	log=$(MO_BAD_BUILD)/status.log; \
	$(SIM_BENCH) -f $(MO_BAD_BUILD)/status.f --top gdr_status_tb --seed 1 +seed=1 $(MO_PERIOD) > $$log 2> $${log%.log}.err; \
	if ! grep -q 'BENCH FAIL' $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	  echo "FAIL status bench: passed on release 1.5's RTL"; failed=$$((failed + 1)); \
	elif grep -Eq '^BENCH FAIL cycle [0-9]+: .*COUNTER_CLEAR read at edge [0-9]+ is 00000000, expected' $$log; then \
	  echo "ok   status bench: $$(grep -m1 '^BENCH FAIL cycle' $$log | cut -c1-120)"; \
	else echo "FAIL status bench: failed, but not at a COUNTER_CLEAR read ($$log)"; failed=$$((failed + 1)); fi; \
	[ $$failed -eq 0 ] && echo "mo-bench-bad: failed as it must" || { echo "mo-bench-bad: release 1.5's status went unseen"; exit 1; }

# Status proof by induction, and the cover run that shows each case can happen
# A task passes only on a full proof, so a time-out, an error or an unknown result fails.
MO_FORMAL_BUILD := $(MO_BUILD)/formal
MO_FORMAL_CASE := status_kept_by_clear

mo-formal: mo-sources
	@echo "== mo formal: overflow status against the count"
	@mkdir -p $(MO_FORMAL_BUILD)
	@(cd $(MO_DIR) && sby -f -j 2 --prefix $(CURDIR)/$(MO_FORMAL_BUILD)/status status.sby prove reach) \
	  > $(MO_FORMAL_BUILD)/status.log 2>&1; status=$$?; \
	grep 'DONE\|successful proof' $(MO_FORMAL_BUILD)/status.log; \
	if [ $$status -eq 0 ] && grep -q 'status_prove\] DONE (PASS, rc=0)' $(MO_FORMAL_BUILD)/status.log \
	  && grep -q 'status_prove\] summary: successful proof by k-induction' $(MO_FORMAL_BUILD)/status.log \
	  && grep -q 'status_reach\] DONE (PASS, rc=0)' $(MO_FORMAL_BUILD)/status.log; then \
	  echo "mo-formal: PASS"; \
	else grep 'failed assertion\|unreached\|ERROR\|TIMEOUT\|UNKNOWN' $(MO_FORMAL_BUILD)/status.log | head -n 10; \
	  echo "mo-formal: FAIL"; exit 1; fi

# A status bit that a clear does not clear must fail the status property and nothing else
mo-formal-bad: mo-sources
	@echo "== mo formal-bad: a status kept by a clear must fail"
	@mkdir -p $(MO_FORMAL_BUILD)/broken
	@sed -f tests/cases/$(MO_FORMAL_CASE).sed $(MO_SRC)/rtl/gdr_counters.sv > $(MO_FORMAL_BUILD)/broken/gdr_counters.sv
	@if cmp -s $(MO_SRC)/rtl/gdr_counters.sv $(MO_FORMAL_BUILD)/broken/gdr_counters.sv; then \
	  echo "FAIL $(MO_FORMAL_CASE): the edit changed nothing"; exit 1; fi
	@(cd $(MO_DIR) && sby -f -j 1 --prefix $(CURDIR)/$(MO_FORMAL_BUILD)/status status.sby kept_by_clear) \
	  > $(MO_FORMAL_BUILD)/broken.log 2>&1; \
	grep 'DONE\|failed assertion .* step' $(MO_FORMAL_BUILD)/broken.log; \
	failed=$$(grep 'status_kept_by_clear\] summary: *failed assertion' $(MO_FORMAL_BUILD)/broken.log); \
	if grep -q 'status_kept_by_clear\] DONE (FAIL' $(MO_FORMAL_BUILD)/broken.log \
	  && echo "$$failed" | grep -q '\.status_is_count ' && ! echo "$$failed" | grep -qv '\.status_is_count '; then \
	  echo "mo-formal-bad: failed as it must"; \
	else echo "mo-formal-bad: the kept status was not caught by the status property alone"; exit 1; fi

# The bench patch against the locked bench, for the run record
mo-bench-diff: mo-sources
	@{ echo "# Written by make mo-bench-diff: the locked bench against release 1.6's copy"; \
	  diff -u --label tb/gdr_tb.sv --label $(MO_SRC)/tb/gdr_tb.sv tb/gdr_tb.sv $(MO_SRC)/tb/gdr_tb.sv; \
	  test $$? -eq 1; } > $(MO_BUILD)/bench_diff.txt \
	  || { echo "mo-bench-diff: the copy does not differ from the locked bench, or diff failed"; exit 1; }
	@echo "mo-bench-diff: $$(grep -c '^[-+][^-+]' $(MO_BUILD)/bench_diff.txt) lines changed," \
	  "written to $(MO_BUILD)/bench_diff.txt"
