# Testbench runs

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk
include tools/simulation.mk

BENCH_BUILD := build/bench
VERILATOR_BUILD := build/bench_verilator

KIT := $(PDK_ROOT)/sky130A/libs.ref
KIT_MODELS := $(KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
              $(KIT)/sky130_fd_sc_hd/verilog/primitives.v \
              $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
MODEL_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=

# The RTL list comes from design.json, or from rtl/ with the package first while it is missing
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/gdr_pkg.sv $(filter-out rtl/gdr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
BENCH_FILES := tb/gdr_tb_pkg.sv tb/gdr_tb.sv
XPROP_FILES := tests/xprop_tb.sv
XPROP_CASE := tests/cases/xprop_forced_x.sv

# The partition input rule binds into gdr_chain, so it stays out of the sign-off's bench, whose
# mutant runs see a flattened top
RULE_FILES := tests/cases/chain_input_check.sv
RULE_CASE := tests/cases/chain_gap_forced.sv

PERIOD := +period_ns=13.333

RUNS := random random2 workload latency overflow last resets axi enable edges testmode
RUN_random := +test=random +seed=1
RUN_random2 := +test=random +seed=2
RUN_workload := +test=workload
RUN_latency := +test=latency
RUN_overflow := +test=overflow
RUN_last := +test=last
RUN_resets := +test=resets
RUN_axi := +test=axi
RUN_enable := +test=enable
RUN_edges := +test=edges
RUN_testmode := +test=testmode

# Seed of the simulator's own random state, the same for every run
SEED ?= 1

.PHONY: bench bench-verilator bench-all xprop xprop-bad chain-rule-bad $(addprefix bench-,$(RUNS)) $(addprefix verilator-,$(RUNS))

# File lists
$(BENCH_BUILD)/files.f: $(RTL_FILES) $(BENCH_FILES) $(RULE_FILES) tb/bench.mk design.json
	@mkdir -p $(BENCH_BUILD)
	@printf '%s\n' $(MODEL_DEFINES) $(RTL_FILES) $(BENCH_FILES) $(RULE_FILES) $(addprefix -v ,$(KIT_MODELS)) > $@

$(BENCH_BUILD)/xprop.f: $(RTL_FILES) $(XPROP_FILES) tb/bench.mk design.json
	@mkdir -p $(BENCH_BUILD)
	@printf '%s\n' $(MODEL_DEFINES) $(RTL_FILES) $(XPROP_FILES) $(addprefix -v ,$(KIT_MODELS)) > $@

# Judge a run log: the last line must be BENCH PASS and no line may say BENCH FAIL.
# Verilator's closing report starts each of its lines with "- " and is left out.
define judge
	if grep -q 'BENCH FAIL' $(1) || [ "$$(grep -v '^- ' $(1) | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "$(2): FAIL in $$seconds s"; grep -m 3 'BENCH FAIL' $(1); exit 1; \
	else echo "$(2): PASS in $$seconds s"; fi
endef

# Four-state runs
$(addprefix bench-,$(RUNS)): bench-%: $(BENCH_BUILD)/files.f
	@echo "== bench $*: $(RUN_$*)"
	@start=$$(date +%s.%N); \
	$(SIM_BENCH) -f $(BENCH_BUILD)/files.f --top gdr_tb --seed $(SEED) $(RUN_$*) $(PERIOD) > $(BENCH_BUILD)/$*.log 2> $(BENCH_BUILD)/$*.err; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	grep '^FIGURE' $(BENCH_BUILD)/$*.log || true; \
	$(call judge,$(BENCH_BUILD)/$*.log,bench $*)

# Verilator runs, one build for all
$(VERILATOR_BUILD)/obj/Vgdr_tb: $(RTL_FILES) $(BENCH_FILES) $(RULE_FILES) tb/bench.mk
	@mkdir -p $(VERILATOR_BUILD)
	@echo "== verilator build"
	@verilator --binary --timing -Wno-fatal --timescale 1ns/1ps $(MODEL_DEFINES) -j $(THREADS) \
	  --top-module gdr_tb -Mdir $(VERILATOR_BUILD)/obj $(RTL_FILES) $(BENCH_FILES) $(RULE_FILES) $(addprefix -v ,$(KIT_MODELS)) \
	  > $(VERILATOR_BUILD)/build.log 2>&1 || { tail -n 30 $(VERILATOR_BUILD)/build.log; exit 1; }

$(addprefix verilator-,$(RUNS)): verilator-%: $(VERILATOR_BUILD)/obj/Vgdr_tb
	@echo "== verilator $*: $(RUN_$*)"
	@start=$$(date +%s.%N); \
	$(VERILATOR_BUILD)/obj/Vgdr_tb $(RUN_$*) $(PERIOD) > $(VERILATOR_BUILD)/$*.log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	grep '^FIGURE' $(VERILATOR_BUILD)/$*.log || true; \
	$(call judge,$(VERILATOR_BUILD)/$*.log,verilator $*)

# Every run, then a summary that fails if any run failed
bench:
	@failed=0; for run in $(RUNS); do $(MAKE) -s -f tb/bench.mk bench-$$run || failed=$$((failed + 1)); done; \
	echo "bench: $$failed of $(words $(RUNS)) runs failed"; [ $$failed -eq 0 ]

bench-verilator: $(VERILATOR_BUILD)/obj/Vgdr_tb
	@failed=0; start=$$(date +%s.%N); \
	for run in $(RUNS); do $(MAKE) -s -f tb/bench.mk verilator-$$run || failed=$$((failed + 1)); done; \
	echo "verilator: $$failed of $(words $(RUNS)) runs failed, $$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f') s in all"; \
	[ $$failed -eq 0 ]

bench-all:
	@failed=0; \
	$(MAKE) -s -f tb/bench.mk bench || failed=1; \
	$(MAKE) -s -f tb/bench.mk bench-verilator || failed=1; \
	$(MAKE) -s -f tb/bench.mk xprop || failed=1; \
	$(MAKE) -s -f tb/bench.mk xprop-bad || failed=1; \
	$(MAKE) -s -f tb/bench.mk chain-rule-bad || failed=1; \
	[ $$failed -eq 0 ]

# Four-state check after reset
xprop: $(BENCH_BUILD)/xprop.f
	@echo "== xprop"
	@$(SIM_BENCH) -f $(BENCH_BUILD)/xprop.f --top xprop_tb --seed $(SEED) > $(BENCH_BUILD)/xprop.log 2>&1; status=$$?; \
	grep '^xprop\|^XPROP' $(BENCH_BUILD)/xprop.log; \
	if [ $$status -ne 0 ] || ! grep -q '^XPROP PASS' $(BENCH_BUILD)/xprop.log; then echo "xprop: FAIL"; exit 1; fi

# The same check must fail when a control output is forced to X
xprop-bad: $(BENCH_BUILD)/xprop.f
	@echo "== xprop-bad: $(XPROP_CASE) must fail"
	@$(SIM_BENCH) -f $(BENCH_BUILD)/xprop.f $(XPROP_CASE) --top xprop_forced_x --seed $(SEED) > $(BENCH_BUILD)/xprop_bad.log 2>&1; status=$$?; \
	grep '^XPROP' $(BENCH_BUILD)/xprop_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^XPROP FAIL' $(BENCH_BUILD)/xprop_bad.log; then echo "xprop-bad: failed as it must"; \
	else echo "xprop-bad: the forced X went unseen"; exit 1; fi

# The partition input rule must fail when a second end-of-event follows the first too closely
chain-rule-bad: $(BENCH_BUILD)/files.f
	@echo "== chain-rule-bad: $(RULE_CASE) must fail"
	@$(SIM_BENCH) -f $(BENCH_BUILD)/files.f $(RULE_CASE) --top chain_gap_forced --seed $(SEED) +test=latency $(PERIOD) \
	  > $(BENCH_BUILD)/chain_rule_bad.log 2>&1; \
	grep -m 2 'chain gap case\|BENCH FAIL.*u_input_check' $(BENCH_BUILD)/chain_rule_bad.log; \
	if grep -q 'BENCH FAIL.*u_chain1.u_input_check' $(BENCH_BUILD)/chain_rule_bad.log; then echo "chain-rule-bad: failed as it must"; \
	else echo "chain-rule-bad: the forced end-of-event went unseen"; exit 1; fi
