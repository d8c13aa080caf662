# Gustine-DR implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Give every source the date of its last content change, so that make reruns a
# stage when its inputs' content changes and not merely their dates
CONTENT_DATES := $(shell python3 scripts/content_dates.py)

include tools/tools.mk
include flow/lib/kit.mk
include flow/gdr_chain/config.mk
include flow/gdr_top/top.mk
include flow/checks.mk
include flow/npc.mk
include flow/power.mk
include flow/handoff.mk
include flow/spares.mk
include flow/metal_eco.mk
include flow/picture.mk
include eco/eco.mk
include flow/gdr_top/saturate.mk
include grades/grades.mk
include grades/lp.mk
include grades/sp.mk
include eco/status/status.mk
include grades/mo.mk
include derivatives/deep/deep.mk
include flow/gdr_top/output_clear.mk
include eco/output_clear/bench.mk
include flow/releases.mk

FLOW_LIB := flow/lib/setup.tcl flow/lib/stage.tcl flow/lib/scan.tcl flow/lib/checks.tcl flow/lib/clock.tcl
CHAIN_SETUP := $(CHAIN_FLOW)/setup.tcl $(FLOW_LIB)

.PHONY: chain-synth chain-floorplan chain-pdn chain-scan chain-place chain-checks \
        chain-check-floorplan chain-early chain-test-checks chain-test-floorplan chain-tests \
        chain-cts chain-route chain-eco chain-gds chain-views chain-picture \
        chain-equivalence chain-test-equivalence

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
	THREADS=$(THREADS) $(SYNTH) 2>&1 | tee $(CHAIN_LOGS)/synth.log | tail -n 5 \
	  || { echo "gdr_chain synthesis failed"; exit 1; }; \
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

# Checks on the placed layout, in every mode
chain-checks: $(CHAIN_BUILD)/place.odb $(CHAIN_FLOW)/checks.tcl $(CHAIN_SETUP)
	@mkdir -p $(CHAIN_LOGS)
	@for mode in func shift capture; do \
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

chain-tests: chain-test-checks chain-test-floorplan chain-test-equivalence

# Clock tree and routing
chain-cts: $(CHAIN_BUILD)/cts.odb
chain-route: $(CHAIN_BUILD)/route.odb

$(CHAIN_BUILD)/cts.odb: $(CHAIN_BUILD)/place.odb $(CHAIN_FLOW)/cts.tcl $(CHAIN_SETUP) $(CHAIN_SDC_FUNC)
	$(call chain_stage,cts)

# The route stage also writes the final database, which an ECO round may replace.
$(CHAIN_BUILD)/route.odb $(CHAIN_BUILD)/final.odb $(CHAIN_BUILD)/final.def &: \
  $(CHAIN_BUILD)/cts.odb $(CHAIN_FLOW)/route.tcl $(CHAIN_SETUP)
	$(call chain_stage,route)

# ECO round on sign-off's parasitics
# It repairs what sign-off's timing would fail and then replaces final.odb and final.def,
# or leaves them as they are. The parasitics must be newer than the final DEF.
CHAIN_SIGNOFF_LAYOUT := build/signoff_chain_layout
CHAIN_SPEF_DIR := $(CHAIN_SIGNOFF_LAYOUT)/parasitics

chain-eco: $(CHAIN_BUILD)/final.odb $(CHAIN_FLOW)/eco.tcl $(CHAIN_SETUP)
	@for spef in $(CHAIN_SPEF_DIR)/ss_100C_1v60.spef $(CHAIN_SPEF_DIR)/ff_n40C_1v95.spef; do \
	  test -f $$spef || { echo "no $$spef: run the timing sign-off into $(CHAIN_SIGNOFF_LAYOUT) first"; exit 1; }; \
	  test $$spef -nt $(CHAIN_BUILD)/final.def || { echo "$$spef is older than the final DEF"; exit 1; }; \
	done
	@mkdir -p $(CHAIN_LOGS)
	@echo "== gdr_chain eco"
	@start=$$(date +%s); \
	ECO_SPEF_DIR=$(CHAIN_SPEF_DIR) $(PNR) -log $(CHAIN_LOGS)/eco.log $(CHAIN_FLOW)/eco.tcl > /dev/null \
	  || { tail -n 40 $(CHAIN_LOGS)/eco.log; echo "gdr_chain eco failed"; exit 1; }; \
	grep "^eco:" $(CHAIN_LOGS)/eco.log; \
	echo "gdr_chain eco took $$(( $$(date +%s) - start )) s" | tee -a $(CHAIN_LOGS)/runtimes.txt

# GDS, with the kit's cell layouts and the flow's layer map
CHAIN_CELL_LEFS := $(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef
CHAIN_CELL_GDS := $(KIT_DIR)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
LAYER_MAP_LYT := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt

chain-gds: $(CHAIN_BUILD)/final.gds

$(CHAIN_BUILD)/final.gds: $(CHAIN_BUILD)/final.def scripts/stream_gds.py
	@mkdir -p $(CHAIN_LOGS)
	@echo "== gdr_chain gds"
	@test -f $(LAYER_MAP_LYT) || { echo "no $(LAYER_MAP_LYT): set FLOW_HOME"; exit 1; }
	@start=$$(date +%s); \
	klayout -zz -r scripts/stream_gds.py -rd def=$< -rd lyt=$(LAYER_MAP_LYT) \
	  -rd lefs="$(TECH_LEF) $(CHAIN_CELL_LEFS)" -rd cell_gds="$(CHAIN_CELL_GDS)" -rd out=$@ \
	  > $(CHAIN_LOGS)/gds.log 2>&1 || { tail -n 20 $(CHAIN_LOGS)/gds.log; rm -f $@; exit 1; }; \
	grep "^stream_gds" $(CHAIN_LOGS)/gds.log; \
	echo "gdr_chain gds took $$(( $$(date +%s) - start )) s" | tee -a $(CHAIN_LOGS)/runtimes.txt

# Views for the top, one session for each corner
CHAIN_VIEWS := $(CHAIN_BUILD)/views
CHAIN_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

chain-views: $(CHAIN_VIEWS)/views.done

$(CHAIN_VIEWS)/views.done: $(CHAIN_BUILD)/final.odb $(CHAIN_BUILD)/final.def $(CHAIN_FLOW)/views.tcl \
  $(CHAIN_SETUP) $(CHAIN_SDC_FUNC) scripts/lef_antenna.py
	@mkdir -p $(CHAIN_LOGS) $(CHAIN_VIEWS)
	@rm -f $@
	@for corner in $(CHAIN_CORNERS); do \
	  echo "== gdr_chain views, $$corner"; \
	  VIEW_CORNER=$$corner $(PNR) -log $(CHAIN_LOGS)/views_$$corner.log $(CHAIN_FLOW)/views.tcl > /dev/null \
	    || { tail -n 40 $(CHAIN_LOGS)/views_$$corner.log; echo "gdr_chain views failed at $$corner"; exit 1; }; \
	done
	python3 scripts/lef_antenna.py --lef $(CHAIN_VIEWS)/gdr_chain.lef --def $(CHAIN_BUILD)/final.def \
	  --cell-lef $(CHAIN_CELL_LEFS)
	@touch $@

# Pictures of the routed partition, full size and small for the README
chain-picture: $(CHAIN_BUILD)/pictures/final.png

$(CHAIN_BUILD)/pictures/final.png: $(CHAIN_BUILD)/final.def scripts/routed_picture.tcl
	@mkdir -p $(CHAIN_BUILD)/pictures $(CHAIN_LOGS) doc/images
	PICTURE_LEFS="$(TECH_LEF) $(CHAIN_CELL_LEFS)" PICTURE_DEF=$< \
	  PICTURE_PNGS="$@ 1600 $(CHAIN_BUILD)/pictures/small.png 360" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit scripts/routed_picture.tcl \
	  > $(CHAIN_LOGS)/picture.log 2>&1 || { tail -n 20 $(CHAIN_LOGS)/picture.log; exit 1; }
	klayout -zz -r scripts/png_palette.py -rd source=$(CHAIN_BUILD)/pictures/small.png -rd target=doc/images/gdr_chain.png
	@test $$(stat -c %s doc/images/gdr_chain.png) -lt 300000 || { echo "doc/images/gdr_chain.png is over 300 kB"; exit 1; }

# Equivalence of the placed, scan-stitched netlist with the RTL, scan_en held low
CHAIN_EQUIV_DIR := $(CHAIN_BUILD)/equivalence
CHAIN_EQUIV_SETTINGS = EQUIV_TOP=$(CHAIN_TOP) EQUIV_SOURCES="$(CHAIN_RTL)" EQUIV_LIBS="$(SLOW_LIB)" \
  EQUIV_STAGES=$(CHAIN_BUILD)/synth_stages EQUIV_CLOCKS=clk EQUIV_CONSTANTS="scan_en=0" \
  EQUIV_REMOVE_PORTS=scan_out EQUIV_BUDGET_S=1200 THREADS=$(THREADS)

$(CHAIN_EQUIV_DIR)/place.v: $(CHAIN_BUILD)/place.odb $(CHAIN_FLOW)/netlist.tcl $(CHAIN_SETUP)
	@mkdir -p $(CHAIN_LOGS) $(CHAIN_EQUIV_DIR)
	NETLIST_OUT=$@ $(PNR) -log $(CHAIN_LOGS)/netlist.log $(CHAIN_FLOW)/netlist.tcl > /dev/null \
	  || { tail -n 20 $(CHAIN_LOGS)/netlist.log; exit 1; }

chain-equivalence: $(CHAIN_EQUIV_DIR)/place.v
	@echo "== gdr_chain equivalence, placed netlist against the RTL"
	$(CHAIN_EQUIV_SETTINGS) EQUIV_NETLIST=$< EQUIV_WORK=$(CHAIN_EQUIV_DIR)/placed $(EQUIV)

# The check must fail on a netlist with one gate changed
chain-test-equivalence: $(CHAIN_EQUIV_DIR)/place.v tests/cases/broken_gate.sed
	@echo "== gdr_chain equivalence, one gate changed"
	@sed -f tests/cases/broken_gate.sed $< > $(CHAIN_EQUIV_DIR)/broken_gate.v
	@if cmp -s $< $(CHAIN_EQUIV_DIR)/broken_gate.v; then echo "FAIL broken_gate: the edit changed nothing"; exit 1; fi
	@status=0; $(CHAIN_EQUIV_SETTINGS) EQUIV_NETLIST=$(CHAIN_EQUIV_DIR)/broken_gate.v \
	  EQUIV_WORK=$(CHAIN_EQUIV_DIR)/broken_gate $(EQUIV) > $(CHAIN_LOGS)/test_broken_gate.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "ok   broken_gate: $$(grep -m1 'equivalence: FAIL' $(CHAIN_LOGS)/test_broken_gate.log)"; echo "1 passed, 0 failed"; \
	else \
	  echo "FAIL broken_gate: exit $$status, expected 1 (see $(CHAIN_LOGS)/test_broken_gate.log)"; echo "0 passed, 1 failed"; exit 1; \
	fi

# Constraints and taps of the placed partition, before routing
chain-early: $(CHAIN_BUILD)/place.odb
	signoff run signoff/gdr_chain.toml -j $(THREADS) --early $(CHAIN_BUILD)/place.def --out build/signoff_early_chain \
	  2>&1 | tee $(CHAIN_LOGS)/signoff_early.log | tail -n 30

# Continuous integration, the README's test command
.PHONY: ci
ci:
	python3 scripts/run_ci.py
