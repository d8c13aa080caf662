# Gustine-DR implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/lib/kit.mk
include flow/gdr_chain/config.mk
-include flow/gdr_top/top.mk

FLOW_LIB := flow/lib/setup.tcl flow/lib/stage.tcl flow/lib/scan.tcl flow/lib/checks.tcl
CHAIN_SETUP := $(CHAIN_FLOW)/setup.tcl $(FLOW_LIB)

.PHONY: chain-synth chain-floorplan chain-pdn chain-scan chain-place chain-checks \
        chain-check-floorplan chain-early chain-test-checks chain-test-floorplan chain-tests

# Run one layout stage of the partition: $(call chain_stage,NAME)
define chain_stage
	@mkdir -p $(CHAIN_LOGS) $(CHAIN_REPORTS)
	@echo "== gdr_chain $(1)"
	@start=$$(date +%s); \
	$(PNR) -log $(CHAIN_LOGS)/$(1).log $(CHAIN_FLOW)/$(1).tcl > /dev/null \
	  || { tail -n 40 $(CHAIN_LOGS)/$(1).log; echo "gdr_chain $(1) failed"; exit 1; }; \
	echo "gdr_chain $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(CHAIN_LOGS)/runtimes.txt
endef

# Synthesis
chain-synth: $(CHAIN_BUILD)/synth.v

$(CHAIN_BUILD)/synth.v: $(CHAIN_RTL) $(CHAIN_SDC_FUNC) tools/synth.tcl tools/tools.mk
	@mkdir -p $(CHAIN_LOGS) $(CHAIN_REPORTS)
	@echo "== gdr_chain synthesis"
	@rm -rf $(CHAIN_BUILD)/synth_stages
	@start=$$(date +%s); \
	SYNTH_TOP=$(CHAIN_TOP) SYNTH_SOURCES="$(CHAIN_RTL)" SYNTH_LIBS="$(SLOW_LIB)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_SDC=$(CHAIN_SDC_FUNC) SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_KEEP_MODULES="$(CHAIN_KEEP_MODULES)" \
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(CHAIN_BUILD)/synth_stages SYNTH_REPORT=$(CHAIN_REPORTS)/synth.rpt \
	THREADS=$(THREADS) $(SYNTH) 2>&1 | tee $(CHAIN_LOGS)/synth.log | tail -n 5; \
	echo "gdr_chain synthesis took $$(( $$(date +%s) - start )) s" | tee -a $(CHAIN_LOGS)/runtimes.txt

# Layout stages, each from the database of the one before
chain-floorplan: $(CHAIN_BUILD)/floorplan.odb
chain-pdn: $(CHAIN_BUILD)/pdn.odb
chain-scan: $(CHAIN_BUILD)/scan.odb
chain-place: chain-checks

$(CHAIN_BUILD)/floorplan.odb: $(CHAIN_BUILD)/synth.v $(CHAIN_FLOW)/floorplan.tcl $(CHAIN_SETUP) $(CHAIN_SDC_FUNC)
	$(call chain_stage,floorplan)

$(CHAIN_BUILD)/pdn.odb: $(CHAIN_BUILD)/floorplan.odb $(CHAIN_FLOW)/pdn.tcl $(CHAIN_SETUP)
	$(call chain_stage,pdn)

$(CHAIN_BUILD)/scan.odb: $(CHAIN_BUILD)/pdn.odb $(CHAIN_FLOW)/scan.tcl $(CHAIN_SETUP)
	$(call chain_stage,scan)

$(CHAIN_BUILD)/place.odb: $(CHAIN_BUILD)/scan.odb $(CHAIN_FLOW)/place.tcl $(CHAIN_SETUP) $(CHAIN_SDC_FUNC) $(CHAIN_SDC_SHIFT)
	$(call chain_stage,place)

# Checks on the placed layout, in both modes
chain-checks: $(CHAIN_BUILD)/place.odb $(CHAIN_FLOW)/checks.tcl $(CHAIN_SETUP)
	@mkdir -p $(CHAIN_LOGS)
	@for mode in func shift; do \
	  echo "== gdr_chain checks, $$mode"; \
	  CHECK_MODE=$$mode $(PNR) -log $(CHAIN_LOGS)/checks_$$mode.log $(CHAIN_FLOW)/checks.tcl > /dev/null \
	    || { grep -E "^FAIL|Error" $(CHAIN_LOGS)/checks_$$mode.log; echo "gdr_chain checks failed in $$mode"; exit 1; }; \
	  grep -E "layout checks passed" $(CHAIN_LOGS)/checks_$$mode.log; \
	done

# Each bad input must stop the checks, for the reason given
CHAIN_BAD_CASES := \
  unmatched_name:CHECK_SDC=tests/cases/unmatched_name.sdc:matches.nothing \
  unconstrained_outputs:CHECK_SDC=tests/cases/unconstrained_outputs.sdc:FAIL.check_setup \
  overlapping_cells:CHECK_EDIT=tests/cases/overlapping_cells.tcl:FAIL.check_placement \
  open_supply_pin:CHECK_EDIT=tests/cases/open_supply_pin.tcl:FAIL.*supply.pins

chain-test-checks: $(CHAIN_BUILD)/place.odb $(CHAIN_FLOW)/checks.tcl $(CHAIN_SETUP)
	@mkdir -p $(CHAIN_LOGS)
	@passed=0; failed=0; \
	for case in $(CHAIN_BAD_CASES); do \
	  IFS=: read name setting expected <<< "$$case"; \
	  log=$(CHAIN_LOGS)/test_$$name.log; \
	  if env $$setting $(PNR) -log $$log $(CHAIN_FLOW)/checks.tcl > /dev/null 2>&1; then \
	    echo "FAIL $$name: the checks passed on a bad input"; failed=$$((failed + 1)); \
	  elif grep -Eq "$$expected" $$log; then \
	    echo "ok   $$name: stopped with '$$(grep -Em1 "$$expected" $$log | cut -c1-100)'"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$name: stopped, but not on '$$expected' (see $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Floorplan and scan targets of the placed partition
chain-check-floorplan: $(CHAIN_BUILD)/place.odb scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --level gdr_chain | tee $(CHAIN_REPORTS)/check_floorplan.txt

# The floorplan check must fail on a pin moved off the south edge
chain-test-floorplan: $(CHAIN_BUILD)/place.odb scripts/check_floorplan.py tests/cases/wrong_pin_side.sed
	@mkdir -p $(CHAIN_BUILD)/tests
	@sed -f tests/cases/wrong_pin_side.sed $(CHAIN_BUILD)/place.def > $(CHAIN_BUILD)/tests/wrong_pin_side.def
	@if python3 scripts/check_floorplan.py --level gdr_chain --def $(CHAIN_BUILD)/tests/wrong_pin_side.def \
	    > $(CHAIN_LOGS)/test_wrong_pin_side.log; then \
	  echo "FAIL wrong_pin_side: the check passed on a bad input"; echo "0 passed, 1 failed"; exit 1; \
	elif grep -q "^FAIL pins on the south edge" $(CHAIN_LOGS)/test_wrong_pin_side.log; then \
	  echo "ok   wrong_pin_side: $$(grep '^FAIL pins on the south edge' $(CHAIN_LOGS)/test_wrong_pin_side.log)"; \
	  echo "1 passed, 0 failed"; \
	else \
	  echo "FAIL wrong_pin_side: failed, but not on the pin side"; echo "0 passed, 1 failed"; exit 1; \
	fi

chain-tests: chain-test-checks chain-test-floorplan

# Constraints and taps of the placed partition, before routing
chain-early: $(CHAIN_BUILD)/place.odb
	signoff run signoff/gdr_chain.toml -j $(THREADS) --early $(CHAIN_BUILD)/place.def --out build/signoff_early_chain \
	  2>&1 | tee $(CHAIN_LOGS)/signoff_early.log | tail -n 30

# Continuous integration, the README's test command
.PHONY: ci
ci:
	python3 scripts/run_ci.py
