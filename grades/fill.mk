# Event buffer fill bench of the grade
# It reads the grade's variables, so it runs as make -f Makefile -f grades/fill.mk TARGET.

FILL_BUILD := build/fill_bench
FILL_TB := $(GRADE_DIR)/gdr_fill_tb.sv
FILL_SEEDS := 1 2 3
FILL_PERIOD := +period_ns=$(GRADE_PERIOD_NS)
FILL_RELEASED := $(FILL_BUILD)/release12
FILL_STUCK := $(FILL_BUILD)/stuck
FILL_MUTANT_CASES := stuck_all stuck_sector1

.PHONY: grade-bench-fill grade-bench-fill-released grade-bench-fill-bad

# Release 1.2's RTL: the ECO's patched copy if it is there, else rtl/ with the counter patch
$(FILL_RELEASED)/applied.txt: eco/saturate/10-counters.patch $(wildcard rtl/*.sv) grades/fill.mk
	@rm -rf $(FILL_RELEASED)/rtl
	@mkdir -p $(FILL_RELEASED)
	@if [ -f $(ECO_SRC)/applied.txt ]; then \
	  cp -r $(ECO_SRC)/rtl $(FILL_RELEASED)/; \
	  echo "release 1.2 RTL copied from $(ECO_SRC)"; \
	else \
	  cp -r rtl $(FILL_RELEASED)/ \
	  && patch -p1 --fuzz=0 --no-backup-if-mismatch --batch -d $(FILL_RELEASED) < eco/saturate/10-counters.patch > /dev/null \
	  || { echo "eco/saturate/10-counters.patch does not apply to rtl/"; exit 1; }; \
	  echo "release 1.2 RTL made from rtl/ and eco/saturate/10-counters.patch"; \
	fi
	@echo eco/saturate/10-counters.patch > $@

# File list of the bench: $(call fill_files,DESIGN_JSON,FROM,TO,EXTRA_RTL,LIST)
# The design file's RTL paths are taken with FROM replaced by TO.
define fill_files
	@mkdir -p $(dir $(5))
	@{ printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY=; \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(1) \
	    | $(if $(2),sed 's#^$(2)#$(3)#',cat); \
	  printf '%s\n' $(4) $(GRADE_SRC)/tb/gdr_tb_pkg.sv $(FILL_TB) $(addprefix -v ,$(ECO_KIT_MODELS)); } > $(5)
endef

# Every seed in the simulator, then a Verilator build and every seed in it: $(call fill_runs,NAME,FOLDER)
define fill_runs
	failed=0; \
	for seed in $(FILL_SEEDS); do \
	  echo "== fill bench $(1), seed $$seed"; \
	  start=$$(date +%s.%N); \
	  $(SIM_BENCH) -f $(2)/files.f --top gdr_fill_tb --seed $$seed +seed=$$seed $(FILL_PERIOD) \
	    > $(2)/seed$$seed.log 2> $(2)/seed$$seed.err; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	  grep '^\[.*unread' $(2)/seed$$seed.log | tail -n 1 || true; \
	  ( $(call eco_judge,$(2)/seed$$seed.log,fill bench $(1) seed $$seed) ) || failed=$$((failed + 1)); \
	done; \
	echo "== fill bench $(1), verilator build"; \
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) --top-module gdr_fill_tb \
	  -Mdir $(2)/verilator -f $(2)/files.f > $(2)/verilator_build.log 2>&1 \
	  || { tail -n 30 $(2)/verilator_build.log; echo "fill bench $(1): verilator build failed"; exit 1; }; \
	for seed in $(FILL_SEEDS); do \
	  start=$$(date +%s.%N); \
	  $(2)/verilator/Vgdr_fill_tb +seed=$$seed $(FILL_PERIOD) > $(2)/verilator_seed$$seed.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	  ( $(call eco_judge,$(2)/verilator_seed$$seed.log,fill verilator $(1) seed $$seed) ) || failed=$$((failed + 1)); \
	done; \
	echo "fill bench $(1): $$failed of $$(( 2 * $(words $(FILL_SEEDS)) )) runs failed"; [ $$failed -eq 0 ]
endef

# The grade's RTL in both simulators
grade-bench-fill: grade-sources
	$(call fill_files,$(GRADE_BUILD)/design.json,,,,$(FILL_BUILD)/grade/files.f)
	@$(call fill_runs,grade,$(FILL_BUILD)/grade)

# Release 1.2's RTL in both simulators
grade-bench-fill-released: $(FILL_RELEASED)/applied.txt
	$(call fill_files,design.json,rtl/,$(FILL_RELEASED)/rtl/,,$(FILL_RELEASED)/files.f)
	@$(call fill_runs,release 1.2,$(FILL_RELEASED))

# The grade's event RAM with the write enable of its upper half held on, which writes the fitter's
# idle data at the write pointer. stuck_all has it in every sector, stuck_sector1 in sector 1 only.
$(FILL_STUCK)/rtl.done: grade-sources grades/fill.mk
	@rm -rf $(FILL_STUCK)/rtl
	@mkdir -p $(FILL_STUCK)/rtl
	@sed '/u_high (/,/);/ s/\.csb0  (~write_enable)/.csb0  (1'"'"'b0)/' $(GRADE_SRC)/rtl/gdr_event_ram.sv \
	  > $(FILL_STUCK)/rtl/gdr_event_ram.sv
	@sed 's/^module gdr_event_ram /module gdr_event_ram_stuck /' $(FILL_STUCK)/rtl/gdr_event_ram.sv \
	  > $(FILL_STUCK)/rtl/gdr_event_ram_stuck.sv
	@sed -e 's/^module gdr_sector /module gdr_sector_stuck /' -e 's/^  gdr_event_ram u_ram /  gdr_event_ram_stuck u_ram /' \
	  $(GRADE_SRC)/rtl/gdr_sector.sv > $(FILL_STUCK)/rtl/gdr_sector_stuck.sv
	@sed 's/^  gdr_sector u_sector1 /  gdr_sector_stuck u_sector1 /' $(GRADE_SRC)/rtl/gdr_top.sv > $(FILL_STUCK)/rtl/gdr_top.sv
	@for pair in gdr_event_ram.sv:gdr_event_ram.sv gdr_event_ram.sv:gdr_event_ram_stuck.sv \
	  gdr_sector.sv:gdr_sector_stuck.sv gdr_top.sv:gdr_top.sv; do \
	  if cmp -s $(GRADE_SRC)/rtl/$${pair%%:*} $(FILL_STUCK)/rtl/$${pair##*:}; then \
	    echo "FAIL $${pair##*:}: the edit changed nothing"; exit 1; fi; \
	done
	@{ diff $(GRADE_SRC)/rtl/gdr_event_ram.sv $(FILL_STUCK)/rtl/gdr_event_ram.sv || true; } | grep '^[<>]'
	@touch $@

# The bench must fail on both, at a kept track that differs from the chain model
grade-bench-fill-bad: $(FILL_STUCK)/rtl.done
	$(call fill_files,$(GRADE_BUILD)/design.json,$(GRADE_SRC)/rtl/gdr_event_ram.sv,$(FILL_STUCK)/rtl/gdr_event_ram.sv,,$(FILL_STUCK)/stuck_all/files.f)
	$(call fill_files,$(GRADE_BUILD)/design.json,$(GRADE_SRC)/rtl/gdr_top.sv,$(FILL_STUCK)/rtl/gdr_top.sv,$(FILL_STUCK)/rtl/gdr_event_ram_stuck.sv $(FILL_STUCK)/rtl/gdr_sector_stuck.sv,$(FILL_STUCK)/stuck_sector1/files.f)
	@failed=0; \
	for case in $(FILL_MUTANT_CASES); do \
	  folder=$(FILL_STUCK)/$$case; \
	  echo "== fill bench on $$case"; \
	  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) --top-module gdr_fill_tb \
	    -Mdir $$folder/verilator -f $$folder/files.f > $$folder/verilator_build.log 2>&1 \
	    || { tail -n 30 $$folder/verilator_build.log; echo "FAIL $$case: verilator build failed"; exit 1; }; \
	  $(SIM_BENCH) -f $$folder/files.f --top gdr_fill_tb --seed 1 +seed=1 $(FILL_PERIOD) > $$folder/bench.log 2> $$folder/bench.err; \
	  $$folder/verilator/Vgdr_fill_tb +seed=1 $(FILL_PERIOD) > $$folder/verilator.log 2>&1; \
	  for log in $$folder/bench.log $$folder/verilator.log; do \
	    if ! grep -q 'BENCH FAIL' $$log && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	      echo "FAIL $$case: the bench passed ($$log)"; failed=$$((failed + 1)); \
	    elif grep -Eq '^BENCH FAIL cycle [0-9]+: sector [0-9] event [0-9]+ kept track [0-9]+ of [0-9]+: seen' $$log; then \
	      echo "ok   $$case: $$(grep -Em1 '^BENCH FAIL cycle' $$log | cut -c1-140)"; \
	    else \
	      echo "FAIL $$case: failed, but not at a kept track ($$log)"; failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	[ $$failed -eq 0 ] && echo "grade-bench-fill-bad: failed as it must" || { echo "grade-bench-fill-bad: a stuck write enable went unseen"; exit 1; }
