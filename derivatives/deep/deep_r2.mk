# Release 1.8: the deep-buffer derivative laid out again

# Release 1.7's sources, partition, outline and pins, laid out by the top's
# stages with release 1.8's settings into folders of their own. Release 1.7
# must be built first (make deep-signoff), since release 1.8's frozen table
# reads its routed top.
DEEP_R2_TOP := gdr_top_deep_r2
DEEP_R2_BUILD := build/deep_r2
DEEP_R2_TOP_SETTINGS := flow/gdr_top/deep_r2.tcl
DEEP_R2_TOP_BUILD := build/$(DEEP_R2_TOP)
DEEP_R2_CHECKS := build/checks_deep_r2

DEEP_R2_GRADE := GRADE_BUILD=$(DEEP_R2_BUILD) GRADE_TOP=$(DEEP_R2_TOP) GRADE_PATCHES="$(DEEP_PATCHES)" \
  GRADE_PERIOD_NS=$(DEEP_PERIOD_NS) GRADE_TOP_RTL="$(addprefix $(DEEP_R2_BUILD)/src/,$(TOP_RTL))" \
  GRADE_CHECKS=$(DEEP_R2_CHECKS) GRADE_DOC_SUFFIX=_deep_r2 GRADE_DOC_TITLE=", release 1.8" \
  GRADE_FLOW_ENV="TOP_SETTINGS=$(CURDIR)/$(DEEP_R2_TOP_SETTINGS) SRAM_NAME=$(DEEP_SRAM)" SRAM_NAME=$(DEEP_SRAM) \
  TOP_SETUP="$(TOP_SETUP) $(DEEP_TOP_SETTINGS) $(DEEP_R2_TOP_SETTINGS) $(SP_SPARE_FILES) flow/lib/npc_cells.tcl" \
  GRADE_FINISH="grade-eco grade-gds grade-holes" GRADE_CHAIN_SIGNOFF= \
  CHAIN_BUILD=$(SP_CHAIN_BUILD) CHAIN_SIGNOFF_LAYOUT=$(SP_CHAIN_SIGNOFF_LAYOUT) \
  GRADE_CHECK_CHAIN=$(DEEP_CHAIN) GRADE_CHAIN_BUILD=$(notdir $(SP_CHAIN_BUILD)) CHECK_CHAIN_PARASITICS=$(DEEP_CHAIN) \
  CHECK_MORE_TARGETS=gate-distance

DEEP_R2_ENV := FLOW_ROOT=$(CURDIR)/$(DEEP_R2_BUILD)/root TOP_SETTINGS=$(CURDIR)/$(DEEP_R2_TOP_SETTINGS) \
  SRAM_NAME=$(DEEP_SRAM) CORE_PERIOD_NS=$(DEEP_PERIOD_NS)

DEEP_R2_TARGETS := $(addprefix deep-r2-,sources root checks views holes $(filter-out check-floorplan picture,$(GRADE_STAGES)))

.PHONY: $(DEEP_R2_TARGETS) deep-r2-layout deep-r2-judge deep-r2-signoff deep-r2-spares deep-r2-map deep-r2-route-check \
        deep-r2-handoff deep-r2-check-floorplan deep-r2-picture

$(DEEP_R2_TARGETS): deep-r2-%:
	@$(MAKE) --no-print-directory grade-$* $(DEEP_R2_GRADE)

# The floorplan judged at global route, as release 1.7's
deep-r2-route-check: deep-r2-place
	@echo "== $(DEEP_R2_TOP) global route of the placed top"
	@mkdir -p $(DEEP_R2_TOP_BUILD)/reports
	@$(DEEP_R2_ENV) FLOW_SCRIPTS=$(CURDIR)/scripts $(PNR) -log $(DEEP_R2_TOP_BUILD)/logs/route_check.log \
	  flow/gdr_top/route_check.tcl > /dev/null \
	  || { tail -n 30 $(DEEP_R2_TOP_BUILD)/logs/route_check.log; echo "$(DEEP_R2_TOP) global route check failed"; exit 1; }
	@grep -E "^route_check:|^worst slack|^Total|GRT-9011" $(DEEP_R2_TOP_BUILD)/logs/route_check.log
	@cat $(DEEP_R2_TOP_BUILD)/reports/route_check_map.txt

# The layout to its final GDS, as release 1.7's, after release 1.7's top
deep-r2-layout:
	@for file in $(SP_CHAIN_BUILD)/final.def $(SP_CHAIN_BUILD)/views/views.done $(DEEP_TOP_BUILD)/final.def; do \
	  test -f $$file || { echo "no $$file: build release 1.7 first (make deep-signoff)"; exit 1; }; \
	done
	$(MAKE) --no-print-directory deep-r2-synth deep-r2-place deep-r2-route-check deep-r2-cts deep-r2-route
	-signoff run signoff/$(DEEP_R2_TOP).toml -j $(THREADS) --only timing --out build/signoff_$(DEEP_R2_TOP)_layout
	$(MAKE) --no-print-directory grade-eco grade-gds grade-holes $(DEEP_R2_GRADE)
	$(MAKE) --no-print-directory deep-r2-clear-layout

# The top's sign-off, the port-reference check's bad cases, the project's
# checks with the gated-register distance, the hold account on the checks'
# cell sessions, and the spare report with the dry run
# of release 1.6's mapping. The partition is release 1.7's, signed off as
# gdr_chain_deep, and the function's tests are release 1.7's (make deep-tests),
# since the sources are the same.
deep-r2-judge:
	@failed=""; \
	$(call clear_signoff_pair,$(DEEP_R2_TOP),$(DEEP_R2_CLEAR_TOP)); \
	$(MAKE) --no-print-directory deep-r2-port-reference-bad || failed="$$failed deep-r2-port-reference-bad"; \
	$(MAKE) --no-print-directory deep-r2-checks || failed="$$failed deep-r2-checks"; \
	$(MAKE) --no-print-directory deep-r2-clear-checks || failed="$$failed deep-r2-clear-checks"; \
	$(MAKE) --no-print-directory deep-r2-clear-before || failed="$$failed deep-r2-clear-before"; \
	$(MAKE) --no-print-directory deep-r2-hold-account || failed="$$failed deep-r2-hold-account"; \
	$(MAKE) --no-print-directory deep-r2-spares deep-r2-map || failed="$$failed deep-r2-spares"; \
	if [ -n "$$failed" ]; then echo "release 1.8 sign-off failed:$$failed"; exit 1; fi; \
	echo "release 1.8 sign-off passed"

deep-r2-signoff:
	$(MAKE) --no-print-directory deep-r2-layout
	$(MAKE) --no-print-directory deep-r2-judge

# Release 1.6's change mapped onto release 1.8's spares, as a dry run
DEEP_R2_MAP := $(DEEP_R2_TOP_BUILD)/eco_map
deep-r2-map:
	@mkdir -p $(DEEP_R2_MAP)
	@echo "== $(DEEP_R2_TOP) map of release 1.6's change onto its spares"
	@$(DEEP_R2_ENV) ECO_PYTHON=$(or $(PYTHON_EXE),python3) ECO_MAP_ONLY=1 \
	  ECO_DB=$(CURDIR)/$(DEEP_R2_TOP_BUILD)/final.odb ECO_OUT=$(CURDIR)/$(DEEP_R2_MAP) \
	  $(PNR) -log $(DEEP_R2_MAP)/map.log $(TOP_FLOW)/metal_eco.tcl > /dev/null \
	  || { grep -E "^metal eco|^eco map|Error" $(DEEP_R2_MAP)/map.log | tail -n 20; echo "$(DEEP_R2_TOP) map failed"; exit 1; }
	@grep -E "^metal eco:|^eco map: [0-9pg]" $(DEEP_R2_MAP)/map.log

deep-r2-spares:
	@$(MAKE) --no-print-directory spare-report SPARE_LEVEL=gdr_top SPARE_DEF=$(DEEP_R2_TOP_BUILD)/final.def \
	  SPARE_OUT=$(DEEP_R2_TOP_BUILD)/reports/spares_gdr_top.txt

# Floorplan and scan targets of the placed top, with release 1.8's settings
deep-r2-check-floorplan:
	@mkdir -p $(DEEP_R2_TOP_BUILD)/reports
	@SRAM_NAME=$(DEEP_SRAM) python3 scripts/check_floorplan.py --level gdr_top \
	  --floorplan $(DEEP_R2_TOP_BUILD)/floorplan.def --more-settings $(DEEP_TOP_SETTINGS) \
	  --chain-lef $(SP_CHAIN_BUILD)/views/gdr_chain.lef --def $(DEEP_R2_TOP_BUILD)/place.def \
	  | tee $(DEEP_R2_TOP_BUILD)/reports/check_floorplan.txt

deep-r2-handoff:
	@$(MAKE) --no-print-directory deep-r2-clear-handoff

# The routed top's picture, with the spare clusters marked
deep-r2-picture:
	@$(MAKE) --no-print-directory deep-picture DEEP_TOP=$(DEEP_R2_TOP) DEEP_TOP_BUILD=$(DEEP_R2_TOP_BUILD)

# The tree stage's check of the port budgets' reference must fail on a mode
# read before the tree and on a reference that the mode's clock does not reach
.PHONY: deep-r2-port-reference-bad
deep-r2-port-reference-bad:
	@mkdir -p $(DEEP_R2_TOP_BUILD)/tests
	@for case in ideal:"from the ideal clock edge" unclocked:"which the clock does not reach"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if $(DEEP_R2_ENV) FLOW_DIR=$(CURDIR)/$(TOP_FLOW) BAD_CASE=$$name $(PNR) -log $(DEEP_R2_TOP_BUILD)/tests/reference_$$name.log \
	      tests/cases/port_reference_bad.tcl > /dev/null 2>&1; then \
	    echo "FAIL port_reference_$$name: the check passed on a bad reference"; exit 1; \
	  elif grep -q "$$expected" $(DEEP_R2_TOP_BUILD)/tests/reference_$$name.log; then \
	    echo "ok   port_reference_$$name: $$(grep -o "mode capture.*$$expected[^;]*" $(DEEP_R2_TOP_BUILD)/tests/reference_$$name.log | head -n 1)"; \
	  else \
	    echo "FAIL port_reference_$$name: failed, but not on the reference"; tail -n 5 $(DEEP_R2_TOP_BUILD)/tests/reference_$$name.log; exit 1; \
	  fi; \
	done

# The top's hold buffers by the endpoint group that they serve, on this
# build's layout, sign-off and cell sessions
.PHONY: deep-r2-hold-account
deep-r2-hold-account:
	@$(MAKE) --no-print-directory hold-account HOLD_RELEASE=1.8 $(HOLD_SETTINGS_1.8)
