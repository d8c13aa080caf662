# Output stage unit tests of the grade

GRADE_STAGE_BUILD := $(GRADE_BUILD)/output_stage
GRADE_STAGE_TB := $(GRADE_DIR)/gdr_output_stage_tb.sv
GRADE_CELL_MODELS := $(filter-out %/sky130_sram_1kbyte_1rw1r_32x256_8.v,$(ECO_KIT_MODELS))
GRADE_STAGE_SEEDS := 1 2 3
GRADE_STAGE_PERIOD := +period_ns=$(GRADE_PERIOD_NS)

.PHONY: grade-bench-output-stage grade-bench-output-stage-bad

# File list of the bench on a given copy of the stage: $(call grade_stage_files,STAGE,LIST)
define grade_stage_files
	@mkdir -p $(dir $(2))
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(GRADE_SRC)/rtl/gdr_clock_gate.sv $(1) $(GRADE_STAGE_TB) \
	  $(addprefix -v ,$(GRADE_CELL_MODELS)) > $(2)
endef

# Both simulators, every seed
grade-bench-output-stage: grade-sources
	$(call grade_stage_files,$(GRADE_SRC)/rtl/gdr_output_stage.sv,$(GRADE_STAGE_BUILD)/files.f)
	@failed=0; \
	for seed in $(GRADE_STAGE_SEEDS); do \
	  echo "== output stage bench, seed $$seed"; \
	  start=$$(date +%s.%N); \
	  $(SIM_BENCH) -f $(GRADE_STAGE_BUILD)/files.f --top gdr_output_stage_tb --seed $$seed +seed=$$seed \
	    $(GRADE_STAGE_PERIOD) > $(GRADE_STAGE_BUILD)/seed$$seed.log 2> $(GRADE_STAGE_BUILD)/seed$$seed.err; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	  grep '^\[\|^traffic' $(GRADE_STAGE_BUILD)/seed$$seed.log || true; \
	  ( $(call eco_judge,$(GRADE_STAGE_BUILD)/seed$$seed.log,output stage bench seed $$seed) ) || failed=$$((failed + 1)); \
	done; \
	echo "== output stage bench, verilator build"; \
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) --top-module gdr_output_stage_tb \
	  -Mdir $(GRADE_STAGE_BUILD)/verilator -f $(GRADE_STAGE_BUILD)/files.f > $(GRADE_STAGE_BUILD)/verilator_build.log 2>&1 \
	  || { tail -n 30 $(GRADE_STAGE_BUILD)/verilator_build.log; echo "output stage verilator build failed"; exit 1; }; \
	for seed in $(GRADE_STAGE_SEEDS); do \
	  start=$$(date +%s.%N); \
	  $(GRADE_STAGE_BUILD)/verilator/Vgdr_output_stage_tb +seed=$$seed $(GRADE_STAGE_PERIOD) \
	    > $(GRADE_STAGE_BUILD)/verilator_seed$$seed.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	  ( $(call eco_judge,$(GRADE_STAGE_BUILD)/verilator_seed$$seed.log,output stage verilator seed $$seed) ) \
	    || failed=$$((failed + 1)); \
	done; \
	echo "output stage bench: $$failed of $$(( 2 * $(words $(GRADE_STAGE_SEEDS)) )) runs failed"; [ $$failed -eq 0 ]

# The bench on a broken copy of the stage must fail with the given message: $(call grade_stage_case,NAME,EXPECTED)
define grade_stage_case
	@mkdir -p $(GRADE_STAGE_BUILD)/$(1)
	@sed -f tests/cases/$(1).sed $(GRADE_SRC)/rtl/gdr_output_stage.sv > $(GRADE_STAGE_BUILD)/$(1)/gdr_output_stage.sv
	@if cmp -s $(GRADE_SRC)/rtl/gdr_output_stage.sv $(GRADE_STAGE_BUILD)/$(1)/gdr_output_stage.sv; then \
	  echo "FAIL $(1): the edit changed nothing"; exit 1; fi
	$(call grade_stage_files,$(GRADE_STAGE_BUILD)/$(1)/gdr_output_stage.sv,$(GRADE_STAGE_BUILD)/$(1)/files.f)
	@$(SIM_BENCH) -f $(GRADE_STAGE_BUILD)/$(1)/files.f --top gdr_output_stage_tb --seed 1 +seed=1 $(GRADE_STAGE_PERIOD) \
	  > $(GRADE_STAGE_BUILD)/$(1)/bench.log 2> $(GRADE_STAGE_BUILD)/$(1)/bench.err; \
	if ! grep -q 'BENCH FAIL' $(GRADE_STAGE_BUILD)/$(1)/bench.log \
	  && [ "$$(tail -n 1 $(GRADE_STAGE_BUILD)/$(1)/bench.log)" = "BENCH PASS" ]; then \
	  echo "FAIL $(1): the bench passed on a broken stage"; exit 1; \
	elif grep -Eq "$(2)" $(GRADE_STAGE_BUILD)/$(1)/bench.log; then \
	  echo "ok   $(1): $$(grep -Em1 "$(2)" $(GRADE_STAGE_BUILD)/$(1)/bench.log | cut -c1-120)"; \
	else \
	  echo "FAIL $(1): failed, but not on '$(2)' (see $(GRADE_STAGE_BUILD)/$(1)/bench.log)"; exit 1; \
	fi
endef

grade-bench-output-stage-bad: grade-sources
	@echo "== output stage bench on broken stages"
	$(call grade_stage_case,output_stage_second_entry_unused,^BENCH FAIL cycle [0-9]+: out_word [0-9a-f]+ is not word [0-9]+)
	$(call grade_stage_case,output_stage_ready_from_output,^BENCH FAIL cycle [0-9]+: in_ready went from . to . within a cycle. when out_ready changed)
