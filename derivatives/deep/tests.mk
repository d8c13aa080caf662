# Release 1.7: tests of the function

# The derivative's tests on release 1.2's sources with the patches of
# derivatives/deep (make deep-sources). The locked testbench in tb/ stays as
# it is, and releases 1.2 to 1.6 keep it.
DEEP_ECO := ECO_BUILD=$(DEEP_BUILD) ECO_PATCHES="$(DEEP_PATCHES)" ECO_DESIGN_FLAGS="--period $(DEEP_PERIOD_NS)" \
  ECO_PERIOD=+period_ns=$(DEEP_PERIOD_NS)
DEEP_PERIOD := +period_ns=$(DEEP_PERIOD_NS)
DEEP_SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# Release 1.2's RTL and model are the ECO's copy
DEEP_RELEASED_SRC := build/eco/saturate/src

.PHONY: deep-function-tests deep-model deep-model-bad deep-bench deep-bench-bad deep-bench-diff deep-unit \
        deep-unit-bad

# Every test target, then a summary that fails if any target failed
DEEP_TEST_TARGETS := deep-model deep-model-bad deep-bench deep-bench-bad deep-bench-diff deep-unit deep-unit-bad

deep-function-tests: deep-sources eco-sources
	@failed=""; start=$$(date +%s); \
	for target in $(DEEP_TEST_TARGETS); do \
	  $(MAKE) -s --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	echo "deep function tests: $$(echo $$failed | wc -w) of $(words $(DEEP_TEST_TARGETS)) targets failed$${failed:+:$$failed}," \
	  "$$(( $$(date +%s) - start )) s"; \
	[ -z "$$failed" ]

# Reference model tests on the patched copy
deep-model: deep-sources
	@$(MAKE) -s --no-print-directory eco-model $(DEEP_ECO)

# The depth tests must fail on release 1.2's model, and on the patched model set back to release
# 1.2's 256 entries and four queue entries they must fail at an assertion, not at a missing name
DEEP_MODEL_BUILD := $(DEEP_BUILD)/model

# Run the depth tests on a copy, where JUDGE is assert if every failure must be an assertion:
# $(call deep_model_bad,NAME,MODEL_FOLDER,SED_SCRIPT,JUDGE)
define deep_model_bad
	rm -rf $(DEEP_MODEL_BUILD)/$(1); \
	mkdir -p $(DEEP_MODEL_BUILD)/$(1); \
	cp -r $(2) $(DEEP_SRC)/tests $(DEEP_MODEL_BUILD)/$(1)/; \
	if [ -n "$(3)" ]; then sed -i -e '$(3)' $(DEEP_MODEL_BUILD)/$(1)/model/gdr_model.py; fi; \
	(cd $(DEEP_MODEL_BUILD)/$(1) && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider \
	  tests/test_model.py -k deep > ../$(1).log 2>&1); status=$$?; \
	echo "$(1): $$(tail -n 1 $(DEEP_MODEL_BUILD)/$(1).log)"; \
	if [ $$status -ne 1 ] || ! tail -n 1 $(DEEP_MODEL_BUILD)/$(1).log | grep -Eq '^[0-9]+ failed, [0-9]+ deselected in '; then \
	  echo "FAIL $(1): a depth test passed or the tests did not run ($(DEEP_MODEL_BUILD)/$(1).log)"; failed=$$((failed + 1)); \
	elif [ "$(4)" = assert ] && ! awk '/^_+ test_.* _+$$/ { tests++; first = 1 } \
	  first && /^E / { first = 0; if ($$0 ~ /^E +assert /) asserts++ } END { exit !(tests > 0 && tests == asserts) }' \
	  $(DEEP_MODEL_BUILD)/$(1).log; then \
	  echo "FAIL $(1): a depth test failed on an error, not an assertion"; failed=$$((failed + 1)); \
	fi
endef

deep-model-bad: deep-sources eco-sources
	@echo "== deep model-bad: the depth tests on release 1.2's model and depth must fail"
	@failed=0; \
	$(call deep_model_bad,released,$(DEEP_RELEASED_SRC)/model,,any); \
	$(call deep_model_bad,depth_256,$(DEEP_SRC)/model,s/^BUFFER_ENTRIES = 512$$/BUFFER_ENTRIES = 256/; s/^END_QUEUE_ENTRIES = 8$$/END_QUEUE_ENTRIES = 4/,assert); \
	if grep -q '^BUFFER_ENTRIES = 512$$' $(DEEP_MODEL_BUILD)/depth_256/model/gdr_model.py \
	  || grep -q '^END_QUEUE_ENTRIES = 8$$' $(DEEP_MODEL_BUILD)/depth_256/model/gdr_model.py; then \
	  echo "FAIL depth_256: the edit changed nothing"; failed=$$((failed + 1)); fi; \
	[ $$failed -eq 0 ] && echo "deep-model-bad: failed as it must" || { echo "deep-model-bad: FAIL"; exit 1; }

# The locked bench with the bench patch, every run in both simulators
deep-bench: deep-sources
	@failed=0; \
	$(MAKE) -s -C $(DEEP_SRC) -f tb/bench.mk bench PERIOD=$(DEEP_PERIOD) THREADS=$(THREADS) || failed=$$((failed + 1)); \
	$(MAKE) -s -C $(DEEP_SRC) -f tb/bench.mk bench-verilator PERIOD=$(DEEP_PERIOD) THREADS=$(THREADS) || failed=$$((failed + 1)); \
	echo "deep-bench: $$failed of 2 simulators failed"; [ $$failed -eq 0 ]

# The patched runs on a buffer that admits as if it held 256 entries must fail where the patch
# changed them: the buffer-full case of the overflow run, and the admission that the random run
# takes as certain
DEEP_SHALLOW_BUILD := $(DEEP_BUILD)/bench_shallow
DEEP_SHALLOW_RUNS := overflow:sector.[0-9]:.[0-9]+.of.9.events.admitted random:out_event.[0-9]+,.expected.[0-9]+

deep-bench-bad: deep-sources
	@echo "== deep bench-bad: the patched runs on a buffer that admits as if it held 256 entries must fail"
	@mkdir -p $(DEEP_SHALLOW_BUILD)
	@sed -e "s/free_count <= 10'd512;/free_count <= 10'd256;/" $(DEEP_SRC)/rtl/gdr_event_buffer.sv \
	  > $(DEEP_SHALLOW_BUILD)/gdr_event_buffer.sv
	@if cmp -s $(DEEP_SRC)/rtl/gdr_event_buffer.sv $(DEEP_SHALLOW_BUILD)/gdr_event_buffer.sv; then \
	  echo "FAIL shallow buffer: the edit changed nothing"; exit 1; fi
	@{ printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY=; \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(DEEP_BUILD)/design.json \
	    | sed 's|^$(DEEP_SRC)/rtl/gdr_event_buffer.sv$$|$(DEEP_SHALLOW_BUILD)/gdr_event_buffer.sv|'; \
	  printf '%s\n' $(DEEP_SRC)/tb/gdr_tb_pkg.sv $(DEEP_SRC)/tb/gdr_tb.sv $(DEEP_SRC)/tests/cases/chain_input_check.sv \
	    -v $(DEEP_SRAM_MODEL) $(addprefix -v ,$(GRADE_CELL_MODELS)); } > $(DEEP_SHALLOW_BUILD)/files.f
	@grep -qx '$(DEEP_SHALLOW_BUILD)/gdr_event_buffer.sv' $(DEEP_SHALLOW_BUILD)/files.f \
	  || { echo "FAIL shallow buffer: the file list does not name the edited buffer"; exit 1; }
	@failed=0; \
	for case in $(DEEP_SHALLOW_RUNS); do \
	  run=$${case%%:*}; expected=$${case#*:}; log=$(DEEP_SHALLOW_BUILD)/$$run.log; \
	  $(SIM_BENCH) -f $(DEEP_SHALLOW_BUILD)/files.f --top gdr_tb --seed 1 +test=$$run +seed=1 $(DEEP_PERIOD) \
	    > $$log 2> $${log%.log}.err; \
	  if ! grep -q 'BENCH FAIL' $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "FAIL +test=$$run: passed on the shallow buffer"; failed=$$((failed + 1)); \
	  elif grep -m 1 '^BENCH FAIL cycle' $$log | grep -Eq "$$expected"; then \
	    echo "ok   +test=$$run: $$(grep -m 1 '^BENCH FAIL cycle' $$log | cut -c 1-120)"; \
	  else echo "FAIL +test=$$run: failed, but not first on '$$expected' ($$log)"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ] && echo "deep-bench-bad: failed as it must" || { echo "deep-bench-bad: FAIL"; exit 1; }

# The bench patch against the locked bench, for the run record
DEEP_BENCH_FILES := tb/gdr_tb.sv tb/gdr_tb_pkg.sv tb/bench.mk

deep-bench-diff: deep-sources
	@{ echo "# Written by make deep-bench-diff: the locked bench against release 1.7's copy"; \
	  for file in $(DEEP_BENCH_FILES); do \
	    diff -u --label $$file --label $(DEEP_SRC)/$$file $$file $(DEEP_SRC)/$$file; \
	    status=$$?; [ $$status -le 1 ] || exit 2; \
	  done; } > $(DEEP_BUILD)/bench_diff.txt \
	  || { echo "deep-bench-diff: diff failed"; exit 1; }
	@cat $(DEEP_BUILD)/bench_diff.txt
	@changed=$$(grep -c '^[-+][^-+]' $(DEEP_BUILD)/bench_diff.txt); \
	if [ $$changed -eq 0 ]; then echo "deep-bench-diff: the copy does not differ from the locked bench"; exit 1; fi; \
	echo "deep-bench-diff: $$changed lines changed in" \
	  "$$(grep -c '^+++ ' $(DEEP_BUILD)/bench_diff.txt) of $(words $(DEEP_BENCH_FILES)) files," \
	  "written to $(DEEP_BUILD)/bench_diff.txt"

# Unit bench of the event buffer and its RAM
DEEP_UNIT_BUILD := $(DEEP_BUILD)/bench_buffer
DEEP_UNIT_TB := $(DEEP_DIR)/gdr_buffer_unit_tb.sv
DEEP_UNIT_SEEDS := 1 2 3
DEEP_UNIT_RTL := rtl/gdr_pkg.sv rtl/gdr_clock_gate.sv rtl/gdr_event_buffer.sv rtl/gdr_event_ram.sv

# File list of the unit bench: $(call deep_unit_files,RTL_FOLDER,SRAM_MODEL,LIST)
define deep_unit_files
	@mkdir -p $(dir $(3))
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(addprefix $(1)/,$(DEEP_UNIT_RTL)) $(DEEP_UNIT_TB) \
	  -v $(2) $(addprefix -v ,$(GRADE_CELL_MODELS)) > $(3)
endef

# Judge a unit run: the simulator must exit 0, no line may say BENCH FAIL and the last must be BENCH PASS
define deep_unit_judge
	if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $(1) || [ "$$(grep -v '^- ' $(1) | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "$(2): FAIL in $$seconds s (exit $$status)"; grep -m 3 'BENCH FAIL\|ERROR' $(1) $(1:.log=.err) 2> /dev/null; exit 1; \
	else echo "$(2): PASS in $$seconds s"; fi
endef

deep-unit: deep-sources
	$(call deep_unit_files,$(DEEP_SRC),$(DEEP_SRAM_MODEL),$(DEEP_UNIT_BUILD)/files.f)
	@failed=0; \
	for seed in $(DEEP_UNIT_SEEDS); do \
	  echo "== buffer unit bench, seed $$seed"; \
	  start=$$(date +%s.%N); \
	  $(SIM_BENCH) -f $(DEEP_UNIT_BUILD)/files.f --top gdr_buffer_unit_tb --seed $$seed +seed=$$seed $(DEEP_PERIOD) \
	    > $(DEEP_UNIT_BUILD)/seed$$seed.log 2> $(DEEP_UNIT_BUILD)/seed$$seed.err; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	  grep '^\[' $(DEEP_UNIT_BUILD)/seed$$seed.log || true; \
	  ( $(call deep_unit_judge,$(DEEP_UNIT_BUILD)/seed$$seed.log,buffer unit bench seed $$seed) ) || failed=$$((failed + 1)); \
	done; \
	echo "== buffer unit bench, verilator build"; \
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) --top-module gdr_buffer_unit_tb \
	  -Mdir $(DEEP_UNIT_BUILD)/verilator -f $(DEEP_UNIT_BUILD)/files.f > $(DEEP_UNIT_BUILD)/verilator_build.log 2>&1 \
	  || { tail -n 30 $(DEEP_UNIT_BUILD)/verilator_build.log; echo "buffer unit bench: verilator build failed"; exit 1; }; \
	for seed in $(DEEP_UNIT_SEEDS); do \
	  start=$$(date +%s.%N); \
	  $(DEEP_UNIT_BUILD)/verilator/Vgdr_buffer_unit_tb +seed=$$seed $(DEEP_PERIOD) \
	    > $(DEEP_UNIT_BUILD)/verilator_seed$$seed.log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	  ( $(call deep_unit_judge,$(DEEP_UNIT_BUILD)/verilator_seed$$seed.log,buffer unit verilator seed $$seed) ) \
	    || failed=$$((failed + 1)); \
	done; \
	echo "buffer unit bench: $$failed of $$(( 2 * $(words $(DEEP_UNIT_SEEDS)) )) runs failed"; [ $$failed -eq 0 ]

# The unit bench on a shallower buffer must fail with the given message:
# $(call deep_unit_case,NAME,RTL_FOLDER,SRAM_MODEL,EXPECTED)
define deep_unit_case
	$(call deep_unit_files,$(2),$(3),$(DEEP_UNIT_BUILD)/$(1)/files.f)
	@log=$(DEEP_UNIT_BUILD)/$(1)/bench.log; \
	$(SIM_BENCH) -f $(DEEP_UNIT_BUILD)/$(1)/files.f --top gdr_buffer_unit_tb --seed 1 +seed=1 $(DEEP_PERIOD) \
	  > $$log 2> $${log%.log}.err; \
	if ! grep -q 'BENCH FAIL' $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	  echo "FAIL $(1): the bench passed"; exit 1; \
	elif grep -m 1 '^BENCH FAIL cycle' $$log | grep -Eq "$(4)"; then \
	  echo "ok   $(1): $$(grep -m 1 '^BENCH FAIL cycle' $$log | cut -c 1-120)"; \
	else \
	  echo "FAIL $(1): failed, but not first on '$(4)' ($$log)"; exit 1; \
	fi
endef

# Copy the patched RTL of the unit bench and edit one file: $(call deep_unit_edit,NAME,FILE,SED_SCRIPT)
define deep_unit_edit
	@rm -rf $(DEEP_UNIT_BUILD)/$(1)/src
	@mkdir -p $(DEEP_UNIT_BUILD)/$(1)/src/rtl
	@cp $(addprefix $(DEEP_SRC)/,$(DEEP_UNIT_RTL)) $(DEEP_UNIT_BUILD)/$(1)/src/rtl/
	@sed -i -e '$(3)' $(DEEP_UNIT_BUILD)/$(1)/src/rtl/$(2)
	@if cmp -s $(DEEP_SRC)/rtl/$(2) $(DEEP_UNIT_BUILD)/$(1)/src/rtl/$(2); then \
	  echo "FAIL $(1): the edit changed nothing"; exit 1; fi
endef

DEEP_KIT_SRAM_256 := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

deep-unit-bad: deep-sources eco-sources
	@echo "== buffer unit bench on release 1.2's buffer and on patched copies with one size set back"
	$(call deep_unit_case,released,$(DEEP_RELEASED_SRC),$(DEEP_KIT_SRAM_256),buffer_room is 0 with [0-9]+ entries free and [0-9]+ queued. expected 1)
	$(call deep_unit_edit,queue_4,gdr_pkg.sv,s/END_QUEUE_ENTRIES = 8;/END_QUEUE_ENTRIES = 4;/)
	$(call deep_unit_case,queue_4,$(DEEP_UNIT_BUILD)/queue_4/src,$(DEEP_SRAM_MODEL),buffer_room is 0 with [0-9]+ entries free and 4 queued. expected 1)
	$(call deep_unit_edit,ram_256,gdr_event_ram.sv,s/sky130_sram_2kbyte_1rw1r_32x512_8/sky130_sram_1kbyte_1rw1r_32x256_8/)
	$(call deep_unit_case,ram_256,$(DEEP_UNIT_BUILD)/ram_256/src,$(DEEP_KIT_SRAM_256),word [0-9]+ read from address [0-9]+ is [0-9a-fx]+. expected)
	@echo "deep-unit-bad: failed as it must"
