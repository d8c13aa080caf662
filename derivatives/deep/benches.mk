# Stall and limit benches of the deep-buffer derivative
# They read the derivative's and the ECO's variables, so they run as
# make -f Makefile -f derivatives/deep/tests.mk -f derivatives/deep/benches.mk TARGET.

DEEP_BENCH_DIR := derivatives/deep
DEEP_BENCH_DESIGN := build/deep/design.json
DEEP_BENCH_SRC := build/deep/src
DEEP_BENCH_PERIOD := +period_ns=13.333
DEEP_STALL_BUILD := build/deep/stall
DEEP_LIMITS_BUILD := build/deep/limits
DEEP_STALL_TB := $(DEEP_BENCH_DIR)/gdr_stall_tb.sv
DEEP_LIMITS_TB := $(DEEP_BENCH_DIR)/gdr_deep_limits_tb.sv
DEEP_BENCH_HARNESS := $(DEEP_BENCH_DIR)/gdr_stall_harness.svh
DEEP_STALL_SEEDS := 1 2 3
DEEP_LIMITS_SEEDS := 1 2
DEEP_RELEASED_DEPTHS := +buffer_entries=256 +queue_entries=4

DEEP_BENCH_TARGETS := deep-bench-stall deep-bench-stall-released deep-stall-figures deep-bench-limits deep-bench-limits-bad

.PHONY: $(DEEP_BENCH_TARGETS)

# Quiet copies of the SRAM models
# The kit's models print every access, which at these run lengths gives logs of gigabytes.
DEEP_BENCH_KIT := build/deep/bench_kit
DEEP_BENCH_SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
DEEP_BENCH_MODELS := $(addprefix $(DEEP_BENCH_KIT)/,$(addsuffix .v,$(DEEP_BENCH_SRAMS))) \
                     $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                     $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

$(DEEP_BENCH_KIT)/%.v: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/%.v $(DEEP_BENCH_DIR)/benches.mk
	@mkdir -p $(dir $@)
	@sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	@grep -q 'parameter VERBOSE = 0 ;' $@ || { echo "$@: the model's VERBOSE parameter was not found"; rm -f $@; exit 1; }

# File list of a bench on a design file's RTL, rewritten only when it changes
# $(call deep_bench_files,DESIGN_JSON,SOURCE_COPY,BENCH,LIST)
define deep_bench_files
	@mkdir -p $(dir $(4))
	@{ printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= +incdir+$(DEEP_BENCH_DIR); \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(1); \
	  printf '%s\n' $(2)/tb/gdr_tb_pkg.sv $(3) $(addprefix -v ,$(DEEP_BENCH_MODELS)); } > $(4).new
	@if cmp -s $(4).new $(4); then rm $(4).new; else mv $(4).new $(4); fi
endef

# Verilator build of a bench, redone when the list or a file in it is newer than the binary
# $(call deep_verilate,NAME,TOP,FOLDER)
define deep_verilate
	@binary=$(3)/verilator/V$(2); \
	if [ -x $$binary ] && [ -z "$$(find $$(grep -v '^[-+]' $(3)/files.f) $(3)/files.f $(DEEP_BENCH_HARNESS) -newer $$binary)" ]; then \
	  echo "== $(1), verilator build up to date"; \
	else \
	  echo "== $(1), verilator build"; \
	  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) --top-module $(2) \
	    -Mdir $(3)/verilator -f $(3)/files.f > $(3)/verilator_build.log 2>&1 \
	    || { tail -n 30 $(3)/verilator_build.log; echo "$(1): verilator build FAIL"; exit 1; }; \
	fi
endef

# Every seed in the simulator and in Verilator, each run judged and its lines matching PATTERN shown
# $(call deep_runs,NAME,TOP,FOLDER,SEEDS,PLUSARGS,PATTERN)
define deep_runs
	failed=0; \
	for seed in $(4); do \
	  for simulator in simulator verilator; do \
	    log=$(3)/$${simulator}_seed$$seed.log; \
	    echo "== $(1), $$simulator, seed $$seed"; \
	    start=$$(date +%s.%N); \
	    if [ $$simulator = simulator ]; then \
	      $(SIM_BENCH) -f $(3)/files.f --top $(2) --seed $$seed +seed=$$seed $(5) $(DEEP_BENCH_PERIOD) \
	        > $$log 2> $(3)/simulator_seed$$seed.err; \
	    else \
	      $(3)/verilator/V$(2) +seed=$$seed $(5) $(DEEP_BENCH_PERIOD) > $$log 2>&1; \
	    fi; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	    grep -E '$(6)' $$log || true; \
	    ( $(call eco_judge,$$log,$(1) $$simulator seed $$seed) ) || failed=$$((failed + 1)); \
	  done; \
	done; \
	runs=$$(( 2 * $(words $(4)) )); \
	if [ $$failed -eq 0 ]; then echo "$(1): PASS, $$runs runs"; else echo "$(1): FAIL, $$failed of $$runs runs failed"; exit 1; fi
endef

# A bench that must fail on release 1.2 with a line matching PATTERN, run once in the simulator
# $(call deep_must_fail,NAME,TOP,FOLDER,PLUSARGS,PATTERN)
define deep_must_fail
	log=$(3)/must_fail.log; \
	echo "== $(1): must fail on release 1.2"; \
	$(SIM_BENCH) -f $(3)/files.f --top $(2) --seed 1 +seed=1 $(4) $(DEEP_BENCH_PERIOD) > $$log 2> $(3)/must_fail.err; \
	grep -m 3 'BENCH FAIL\|first loss' $$log; \
	if [ "$$(tail -n 1 $$log | cut -c 1-10)" = "BENCH FAIL" ] && grep -Eq '$(5)' $$log; then \
	  echo "$(1): the bench failed on release 1.2 as it must"; \
	else \
	  echo "$(1): FAIL, the bench did not fail on release 1.2 at '$(5)' (see $$log)"; exit 1; \
	fi
endef

DEEP_LOSS := ^BENCH FAIL cycle [0-9]+: sector [0-9] event [0-9]+ lost

# Stall bench on the derivative, which must lose nothing
deep-bench-stall: deep-sources $(filter %.v,$(DEEP_BENCH_MODELS))
	$(call deep_bench_files,$(DEEP_BENCH_DESIGN),$(DEEP_BENCH_SRC),$(DEEP_STALL_TB),$(DEEP_STALL_BUILD)/deep/files.f)
	$(call deep_verilate,stall bench,gdr_stall_tb,$(DEEP_STALL_BUILD)/deep)
	@$(call deep_runs,deep-bench-stall,gdr_stall_tb,$(DEEP_STALL_BUILD)/deep,$(DEEP_STALL_SEEDS),,stalls of|events lost|^FIGURE)

# Stall bench on release 1.2, which must lose an event
deep-bench-stall-released: $(ECO_SRC)/applied.txt $(filter %.v,$(DEEP_BENCH_MODELS))
	$(call deep_bench_files,$(ECO_BUILD)/design.json,$(ECO_SRC),$(DEEP_STALL_TB),$(DEEP_STALL_BUILD)/release12/files.f)
	@$(call deep_must_fail,deep-bench-stall-released,gdr_stall_tb,$(DEEP_STALL_BUILD)/release12,,$(DEEP_LOSS))
	@echo "deep-bench-stall-released: PASS"

# Single-stall figures of both releases, in the simulator and in Verilator at once. The two must
# agree, and the simulator's lines go to figures.txt.
deep-stall-figures: deep-sources $(ECO_SRC)/applied.txt $(filter %.v,$(DEEP_BENCH_MODELS))
	$(call deep_bench_files,$(DEEP_BENCH_DESIGN),$(DEEP_BENCH_SRC),$(DEEP_STALL_TB),$(DEEP_STALL_BUILD)/deep/files.f)
	$(call deep_bench_files,$(ECO_BUILD)/design.json,$(ECO_SRC),$(DEEP_STALL_TB),$(DEEP_STALL_BUILD)/release12/files.f)
	$(call deep_verilate,stall bench,gdr_stall_tb,$(DEEP_STALL_BUILD)/deep)
	$(call deep_verilate,stall bench on release 1.2,gdr_stall_tb,$(DEEP_STALL_BUILD)/release12)
	@echo "== deep-stall-figures: single-stall searches of releases 1.2 and 1.7 in both simulators"
	@start=$$(date +%s); \
	for release in release12 deep; do \
	  folder=$(DEEP_STALL_BUILD)/$$release; \
	  ( $(SIM_BENCH) -f $$folder/files.f --top gdr_stall_tb --seed 1 +seed=1 +mode=figures $(DEEP_BENCH_PERIOD) \
	      > $$folder/figures_simulator.log 2> $$folder/figures_simulator.err; \
	    echo $$(( $$(date +%s) - start )) > $$folder/figures_simulator.seconds ) & \
	  ( $$folder/verilator/Vgdr_stall_tb +seed=1 +mode=figures $(DEEP_BENCH_PERIOD) > $$folder/figures_verilator.log 2>&1; \
	    echo $$(( $$(date +%s) - start )) > $$folder/figures_verilator.seconds ) & \
	done; \
	ticks=0; \
	while [ -n "$$(jobs -r)" ]; do \
	  sleep 5; \
	  ticks=$$((ticks + 1)); \
	  [ $$((ticks % 12)) -eq 0 ] || continue; \
	  for release in release12 deep; do \
	    for simulator in simulator verilator; do \
	      printf '%s ' "$$release $$simulator: $$(grep -c 'longest stall that' $(DEEP_STALL_BUILD)/$$release/figures_$$simulator.log) phases,"; \
	    done; \
	  done; \
	  echo "$$(( $$(date +%s) - start )) s"; \
	done; \
	wait; \
	failed=0; \
	rm -f $(DEEP_STALL_BUILD)/figures.txt; \
	for release in release12 deep; do \
	  folder=$(DEEP_STALL_BUILD)/$$release; \
	  name=$$( [ $$release = deep ] && echo "release 1.7" || echo "release 1.2" ); \
	  grep 'longest stall by phase' $$folder/figures_simulator.log | sed "s/^/$$name: /"; \
	  for simulator in simulator verilator; do \
	    seconds=$$(cat $$folder/figures_$$simulator.seconds); \
	    ( $(call eco_judge,$$folder/figures_$$simulator.log,$$name $$simulator) ) || failed=$$((failed + 1)); \
	  done; \
	  if ! diff <(grep '^FIGURE' $$folder/figures_simulator.log) <(grep '^FIGURE' $$folder/figures_verilator.log); then \
	    echo "$$name: the simulators' figures differ"; failed=$$((failed + 1)); \
	  fi; \
	  grep '^FIGURE' $$folder/figures_simulator.log | sed "s/^/$$name: /" | tee -a $(DEEP_STALL_BUILD)/figures.txt; \
	done; \
	if [ $$failed -eq 0 ] && [ $$(grep -c 'FIGURE stall_tolerance_cycles' $(DEEP_STALL_BUILD)/figures.txt) -eq 2 ]; then \
	  echo "deep-stall-figures: PASS in $$(( $$(date +%s) - start )) s, $(DEEP_STALL_BUILD)/figures.txt"; \
	else echo "deep-stall-figures: FAIL in $$(( $$(date +%s) - start )) s"; exit 1; fi

# Limit bench on the derivative
deep-bench-limits: deep-sources $(filter %.v,$(DEEP_BENCH_MODELS))
	$(call deep_bench_files,$(DEEP_BENCH_DESIGN),$(DEEP_BENCH_SRC),$(DEEP_LIMITS_TB),$(DEEP_LIMITS_BUILD)/deep/files.f)
	$(call deep_verilate,limit bench,gdr_deep_limits_tb,$(DEEP_LIMITS_BUILD)/deep)
	@$(call deep_runs,deep-bench-limits,gdr_deep_limits_tb,$(DEEP_LIMITS_BUILD)/deep,$(DEEP_LIMITS_SEEDS),,whole|read ahead|dropped one)

# Limit bench on release 1.2, which must lose an event at release 1.7's depths and pass at its own
deep-bench-limits-bad: $(ECO_SRC)/applied.txt $(filter %.v,$(DEEP_BENCH_MODELS))
	$(call deep_bench_files,$(ECO_BUILD)/design.json,$(ECO_SRC),$(DEEP_LIMITS_TB),$(DEEP_LIMITS_BUILD)/release12/files.f)
	@$(call deep_must_fail,deep-bench-limits-bad,gdr_deep_limits_tb,$(DEEP_LIMITS_BUILD)/release12,,$(DEEP_LOSS))
	@log=$(DEEP_LIMITS_BUILD)/release12/own_depths.log; \
	echo "== deep-bench-limits-bad: release 1.2 at its own depths must pass"; \
	start=$$(date +%s.%N); \
	$(SIM_BENCH) -f $(DEEP_LIMITS_BUILD)/release12/files.f --top gdr_deep_limits_tb --seed 1 +seed=1 \
	  $(DEEP_RELEASED_DEPTHS) $(DEEP_BENCH_PERIOD) > $$log 2> $(DEEP_LIMITS_BUILD)/release12/own_depths.err; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	( $(call eco_judge,$$log,release 1.2 at its own depths) ) \
	  && echo "deep-bench-limits-bad: PASS" || { echo "deep-bench-limits-bad: FAIL"; exit 1; }
