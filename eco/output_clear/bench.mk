# Merger output clear bench

CLEAR_BENCH_BUILD := build/eco/output_clear_bench
CLEAR_BENCH_TB := eco/output_clear/gdr_output_clear_tb.sv
CLEAR_BENCH_TOP := gdr_output_clear_tb
CLEAR_BENCH_SEEDS := 1 2 3
CLEAR_BENCH_MERGER := gdr_pkg.sv gdr_clock_gate.sv gdr_merger.sv
CLEAR_BENCH_STAGE_MERGER := gdr_pkg.sv gdr_clock_gate.sv gdr_output_stage.sv gdr_merger.sv
CLEAR_BENCH_MO_RTL := build/grade100_mo_clear/src/rtl
CLEAR_BENCH_BAD_MESSAGE := ^BENCH FAIL cycle [0-9]+: outputs changed at [0-9.]+ ns, between edge N and edge N\+1 of a core reset:

.PHONY: clear-bench clear-bench-bad

# File list of the bench on one copy of the merger: $(call clear_bench_files,RTL,FILES,LIST)
define clear_bench_files
	@mkdir -p $(dir $(3))
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(addprefix $(1)/,$(2)) $(CLEAR_BENCH_TB) \
	  $(addprefix -v ,$(GRADE_CELL_MODELS)) > $(3)
endef

# Both mended forms, every seed in both simulators
clear-bench: clear-sources mo-clear-sources
	$(call clear_bench_files,$(CLEAR_ECO_BUILD)/src/rtl,$(CLEAR_BENCH_MERGER),$(CLEAR_BENCH_BUILD)/release_1.2/files.f)
	$(call clear_bench_files,$(CLEAR_BENCH_MO_RTL),$(CLEAR_BENCH_STAGE_MERGER),$(CLEAR_BENCH_BUILD)/release_1.6/files.f)
	@failed=0; \
	( $(call mo_runs,output clear bench 1.2,$(CLEAR_BENCH_TOP),$(CLEAR_BENCH_BUILD)/release_1.2,$(CLEAR_BENCH_SEEDS)) ) \
	  || failed=$$((failed + 1)); \
	( $(call mo_runs,output clear bench 1.6,$(CLEAR_BENCH_TOP),$(CLEAR_BENCH_BUILD)/release_1.6,$(CLEAR_BENCH_SEEDS)) ) \
	  || failed=$$((failed + 1)); \
	echo "clear-bench: $$failed of 2 forms failed"; [ $$failed -eq 0 ]

# Both forms before the change must fail where the outputs change between edges N and N+1
clear-bench-bad: eco-sources mo-sources
	$(call clear_bench_files,$(ECO_SRC)/rtl,$(CLEAR_BENCH_MERGER),$(CLEAR_BENCH_BUILD)/before_1.2/files.f)
	$(call clear_bench_files,$(MO_SRC)/rtl,$(CLEAR_BENCH_STAGE_MERGER),$(CLEAR_BENCH_BUILD)/before_1.6/files.f)
	@echo "== output clear bench before the change: each run must fail as the core reset falls"
	@failed=0; \
	for form in 1.2 1.6; do \
	  folder=$(CLEAR_BENCH_BUILD)/before_$$form; \
	  start=$$(date +%s.%N); \
	  $(SIM_BENCH) -f $$folder/files.f --top $(CLEAR_BENCH_TOP) --seed 1 +seed=1 $(MO_PERIOD) \
	    > $$folder/seed1.log 2> $$folder/seed1.err; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	  echo "== clear_bench_bad_$$form: seed 1 ran in $$seconds s"; \
	  first=$$(grep -m1 '^BENCH FAIL' $$folder/seed1.log); \
	  if [ -z "$$first" ] && [ "$$(grep -v '^- ' $$folder/seed1.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "FAIL clear_bench_bad_$$form: passed in $$seconds s"; failed=$$((failed + 1)); \
	  elif echo "$$first" | grep -Eq '$(CLEAR_BENCH_BAD_MESSAGE)'; then \
	    echo "ok   clear_bench_bad_$$form: $$first"; \
	  else \
	    echo "FAIL clear_bench_bad_$$form: failed in $$seconds s, but not as the core reset fell ($$folder/seed1.log)"; \
	    echo "$${first:-$$(tail -n 3 $$folder/seed1.err)}"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ] && echo "clear-bench-bad: failed as it must" \
	  || { echo "clear-bench-bad: $$failed of 2 forms before the change went unseen"; exit 1; }

# Top-level output clear bench on the three releases with the change, in four states
CLEAR_TOP_BUILD := build/eco/output_clear_top_bench
CLEAR_TOP_TB := eco/output_clear/gdr_reset_outputs_tb.sv
CLEAR_TOP_NAME := gdr_reset_outputs_tb
CLEAR_TOP_SEEDS := 1 2
CLEAR_TOP_DEEP_BUILD := build/deep_r2_clear
CLEAR_TOP_MO_BUILD := build/grade100_mo_clear
CLEAR_TOP_MODELS := $(ECO_KIT_MODELS) \
  $(dir $(firstword $(ECO_KIT_MODELS)))sky130_sram_2kbyte_1rw1r_32x512_8.v

.PHONY: clear-bench-top

# File list of the bench on a design file's RTL: $(call clear_top_files,DESIGN_JSON,LIST)
define clear_top_files
	@mkdir -p $(dir $(2))
	@{ printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY=; \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(1); \
	  printf '%s\n' $(CLEAR_TOP_TB) $(addprefix -v ,$(CLEAR_TOP_MODELS)); } > $(2)
endef

clear-bench-top: clear-sources deep-r2-clear-sources mo-clear-sources
	$(call clear_top_files,$(CLEAR_ECO_BUILD)/design.json,$(CLEAR_TOP_BUILD)/release_1.2/files.f)
	$(call clear_top_files,$(CLEAR_TOP_DEEP_BUILD)/design.json,$(CLEAR_TOP_BUILD)/release_1.8/files.f)
	$(call clear_top_files,$(CLEAR_TOP_MO_BUILD)/design.json,$(CLEAR_TOP_BUILD)/release_1.6/files.f)
	@failed=0; runs=0; \
	for run in release_1.2:$(ECO_PERIOD) release_1.8:+period_ns=$(DEEP_PERIOD_NS) release_1.6:$(MO_PERIOD); do \
	  name=$${run%%:*}; period=$${run#*:}; folder=$(CLEAR_TOP_BUILD)/$$name; \
	  for seed in $(CLEAR_TOP_SEEDS); do \
	    runs=$$((runs + 1)); \
	    echo "== top output clear bench $$name $$period, seed $$seed"; \
	    start=$$(date +%s.%N); \
	    $(SIM_BENCH) -f $$folder/files.f --top $(CLEAR_TOP_NAME) --seed $$seed +seed=$$seed $$period \
	      > $$folder/seed$$seed.log 2> $$folder/seed$$seed.err; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	    grep '^\[' $$folder/seed$$seed.log | tail -n 2 || true; \
	    ( $(call eco_judge,$$folder/seed$$seed.log,top output clear bench $$name seed $$seed) ) \
	      || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "clear-bench-top: $$failed of $$runs runs failed"; [ $$failed -eq 0 ]
