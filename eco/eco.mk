# Functional ECO on the released top: sources

# The released RTL, model and testbench stay as they are. Every change of the
# ECO is a patch in its folder, applied in name order to a copy under build/.
ECO_NAME := saturate
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_COPIED := rtl model tb tests tools designs design.json
ECO_COPIED_FILES := $(shell find rtl model tb tests tools designs -type f -not -name '*.pyc') design.json
# A speed grade reuses these rules with its own build folder, patches and period.
ECO_DESIGN_FLAGS :=

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/applied.txt

# Copy, patch, and write the design file that names the patched files
# A patch that does not apply exactly stops make.
$(ECO_SRC)/applied.txt: $(ECO_PATCHES) $(ECO_COPIED_FILES) eco/eco.mk scripts/eco_design.py
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "== eco $(ECO_NAME): applying $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --batch -d $(ECO_SRC) < $$patch \
	    || { echo "eco $(ECO_NAME): $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py --design $(ECO_SRC)/design.json --prefix $(ECO_SRC) \
	  --out $(ECO_BUILD)/design.json $(ECO_DESIGN_FLAGS)
	@python3 scripts/eco_design.py --design $(ECO_SRC)/designs/gdr_chain.json --prefix $(ECO_SRC) \
	  --out $(ECO_BUILD)/designs/gdr_chain.json $(ECO_DESIGN_FLAGS)
	@printf '%s\n' $(ECO_PATCHES) > $@
	@echo "eco $(ECO_NAME): $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# ECO tests

include tools/simulation.mk

.PHONY: eco-tests eco-model eco-model-bad eco-bench eco-bench-saturate eco-verilator-saturate \
        eco-bench-saturate-bad eco-formal eco-formal-bad

ECO_TB := $(ECO_DIR)/gdr_saturate_tb.sv
ECO_SIM_BUILD := $(ECO_BUILD)/bench_saturate
ECO_VERILATOR_BUILD := $(ECO_BUILD)/bench_saturate_verilator
ECO_MODEL_BUILD := $(ECO_BUILD)/model
ECO_FORMAL_BUILD := $(ECO_BUILD)/formal
ECO_KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
                  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
ECO_SEED ?= 1
ECO_PERIOD := +period_ns=13.333

# Every target, then a summary that fails if any target failed
ECO_TEST_TARGETS := eco-model eco-model-bad eco-bench eco-bench-saturate-bad eco-formal eco-formal-bad

eco-tests:
	@failed=0; for target in $(ECO_TEST_TARGETS); do $(MAKE) -s $$target || failed=$$((failed + 1)); done; \
	echo "eco tests: $$failed of $(words $(ECO_TEST_TARGETS)) targets failed"; [ $$failed -eq 0 ]

# Reference model tests on the patched copy
eco-model: $(ECO_SRC)/applied.txt
	@echo "== eco model"
	@mkdir -p $(ECO_MODEL_BUILD)
	@cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider tests/test_model.py \
	  > $(CURDIR)/$(ECO_MODEL_BUILD)/pytest.log 2>&1; status=$$?; \
	tail -n 1 $(CURDIR)/$(ECO_MODEL_BUILD)/pytest.log; \
	if [ $$status -ne 0 ]; then grep '^FAILED' $(CURDIR)/$(ECO_MODEL_BUILD)/pytest.log; echo "eco-model: FAIL"; exit 1; fi

# The saturation cases must fail on the released model, and nothing else may go wrong
eco-model-bad: $(ECO_SRC)/applied.txt
	@echo "== eco model-bad: the saturation cases on the released model must fail"
	@rm -rf $(ECO_MODEL_BUILD)/released
	@mkdir -p $(ECO_MODEL_BUILD)/released
	@cp -r model $(ECO_MODEL_BUILD)/released/
	@cp -r $(ECO_SRC)/tests $(ECO_MODEL_BUILD)/released/
	@cd $(ECO_MODEL_BUILD)/released && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider \
	  tests/test_model.py -k saturat > ../released.log 2>&1; status=$$?; \
	tail -n 1 ../released.log; \
	if [ $$status -eq 1 ] && tail -n 1 ../released.log | grep -Eq '^[0-9]+ failed, [0-9]+ deselected in '; then \
	  echo "eco-model-bad: failed as it must"; \
	else echo "eco-model-bad: the released model passed a saturation case or did not run"; exit 1; fi

# File lists of the saturation bench, on the patched and on the released RTL
$(ECO_SIM_BUILD)/files.f: $(ECO_SRC)/applied.txt $(ECO_TB) eco/eco.mk
	@mkdir -p $(ECO_SIM_BUILD)
	@{ printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY=; \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_BUILD)/design.json; \
	  printf '%s\n' $(ECO_SRC)/tb/gdr_tb_pkg.sv $(ECO_TB) $(addprefix -v ,$(ECO_KIT_MODELS)); } > $@

$(ECO_SIM_BUILD)/released.f: design.json tb/gdr_tb_pkg.sv $(ECO_TB) eco/eco.mk
	@mkdir -p $(ECO_SIM_BUILD)
	@{ printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY=; \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json; \
	  printf '%s\n' tb/gdr_tb_pkg.sv $(ECO_TB) $(addprefix -v ,$(ECO_KIT_MODELS)); } > $@

# Judge a run log as the released runs are judged: the last line must be BENCH PASS and no line may
# say BENCH FAIL. Verilator's closing report starts each of its lines with "- " and is left out.
define eco_judge
	if grep -q 'BENCH FAIL' $(1) || [ "$$(grep -v '^- ' $(1) | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "$(2): FAIL in $$seconds s"; grep -m 3 'BENCH FAIL' $(1); exit 1; \
	else echo "$(2): PASS in $$seconds s"; fi
endef

# Saturation bench in four states
eco-bench-saturate: $(ECO_SIM_BUILD)/files.f
	@echo "== eco bench saturate"
	@start=$$(date +%s.%N); \
	$(SIM_BENCH) -f $(ECO_SIM_BUILD)/files.f --top gdr_saturate_tb --seed $(ECO_SEED) $(ECO_PERIOD) \
	  > $(ECO_SIM_BUILD)/saturate.log 2> $(ECO_SIM_BUILD)/saturate.err; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	grep '^\[\|^sector' $(ECO_SIM_BUILD)/saturate.log || true; \
	$(call eco_judge,$(ECO_SIM_BUILD)/saturate.log,eco bench saturate)

# Saturation bench in Verilator
$(ECO_VERILATOR_BUILD)/obj/Vgdr_saturate_tb: $(ECO_SIM_BUILD)/files.f
	@mkdir -p $(ECO_VERILATOR_BUILD)
	@echo "== eco verilator build"
	@verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) --top-module gdr_saturate_tb \
	  -Mdir $(ECO_VERILATOR_BUILD)/obj -f $(ECO_SIM_BUILD)/files.f > $(ECO_VERILATOR_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(ECO_VERILATOR_BUILD)/build.log; exit 1; }

eco-verilator-saturate: $(ECO_VERILATOR_BUILD)/obj/Vgdr_saturate_tb
	@echo "== eco verilator saturate"
	@start=$$(date +%s.%N); \
	$(ECO_VERILATOR_BUILD)/obj/Vgdr_saturate_tb +seed=$(ECO_SEED) $(ECO_PERIOD) > $(ECO_VERILATOR_BUILD)/saturate.log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	$(call eco_judge,$(ECO_VERILATOR_BUILD)/saturate.log,eco verilator saturate)

# The saturation bench must fail on the released RTL, at a counter that passed all ones
eco-bench-saturate-bad: $(ECO_SIM_BUILD)/released.f
	@echo "== eco bench saturate-bad: the saturation bench on the released RTL must fail"
	@$(SIM_BENCH) -f $(ECO_SIM_BUILD)/released.f --top gdr_saturate_tb --seed $(ECO_SEED) $(ECO_PERIOD) \
	  > $(ECO_SIM_BUILD)/released.log 2> $(ECO_SIM_BUILD)/released.err; \
	grep -m 2 'BENCH FAIL' $(ECO_SIM_BUILD)/released.log; \
	if grep -q 'BENCH FAIL cycle .* passed all ones' $(ECO_SIM_BUILD)/released.log \
	  && [ "$$(tail -n 1 $(ECO_SIM_BUILD)/released.log | cut -c 1-10)" = "BENCH FAIL" ]; then \
	  echo "eco-bench-saturate-bad: failed as it must"; \
	else echo "eco-bench-saturate-bad: the released counters went unseen"; exit 1; fi

# Released bench runs on the patched copy in both simulators, then the saturation bench in both
eco-bench: $(ECO_SRC)/applied.txt
	@failed=0; \
	$(MAKE) -s -C $(ECO_SRC) -f tb/bench.mk bench PERIOD=$(ECO_PERIOD) || failed=$$((failed + 1)); \
	$(MAKE) -s -C $(ECO_SRC) -f tb/bench.mk bench-verilator PERIOD=$(ECO_PERIOD) || failed=$$((failed + 1)); \
	$(MAKE) -s eco-bench-saturate || failed=$$((failed + 1)); \
	$(MAKE) -s eco-verilator-saturate || failed=$$((failed + 1)); \
	echo "eco-bench: $$failed of 4 groups failed"; [ $$failed -eq 0 ]

# Counter proofs on the patched RTL, and the cover run that shows every case can happen
eco-formal: $(ECO_SRC)/applied.txt $(ECO_DIR)/counters.sby $(ECO_DIR)/counters_props.sv
	@echo "== eco formal"
	@mkdir -p $(ECO_FORMAL_BUILD)
	@(cd $(ECO_DIR) && sby -f -j 2 --prefix $(CURDIR)/$(ECO_FORMAL_BUILD)/counters counters.sby saturate reach) \
	  > $(ECO_FORMAL_BUILD)/patched.log 2>&1; status=$$?; \
	grep 'DONE' $(ECO_FORMAL_BUILD)/patched.log; \
	if [ $$status -eq 0 ] && grep -q 'counters_saturate\] DONE (PASS' $(ECO_FORMAL_BUILD)/patched.log \
	  && grep -q 'counters_reach\] DONE (PASS' $(ECO_FORMAL_BUILD)/patched.log; then echo "eco-formal: PASS"; \
	else grep 'failed\|unreached\|ERROR' $(ECO_FORMAL_BUILD)/patched.log | head -n 10; echo "eco-formal: FAIL"; exit 1; fi

# The same proof on the released RTL must fail at a saturation property and at nothing else, and the
# properties that the change keeps must still hold there
eco-formal-bad: $(ECO_DIR)/counters.sby $(ECO_DIR)/counters_props.sv rtl/gdr_counters.sv
	@echo "== eco formal-bad: the saturation properties on the released counters must fail"
	@mkdir -p $(ECO_FORMAL_BUILD)
	@(cd $(ECO_DIR) && sby -f -j 2 --prefix $(CURDIR)/$(ECO_FORMAL_BUILD)/counters counters.sby released unchanged) \
	  > $(ECO_FORMAL_BUILD)/released.log 2>&1; \
	grep 'DONE\|failed assertion' $(ECO_FORMAL_BUILD)/released.log; \
	failed=$$(grep -c 'counters_released\] summary: *failed assertion' $(ECO_FORMAL_BUILD)/released.log); \
	others=$$(grep 'counters_released\] summary: *failed assertion' $(ECO_FORMAL_BUILD)/released.log | grep -vc 'saturate_'); \
	if grep -q 'counters_released\] DONE (FAIL' $(ECO_FORMAL_BUILD)/released.log && [ $$failed -gt 0 ] && [ $$others -eq 0 ] \
	  && grep -q 'counters_unchanged\] DONE (PASS' $(ECO_FORMAL_BUILD)/released.log; then \
	  echo "eco-formal-bad: failed as it must"; \
	else echo "eco-formal-bad: the released counters were not caught by saturation alone"; exit 1; fi
