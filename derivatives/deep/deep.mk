# Release 1.7: the deep-buffer derivative at 75 MHz

# Release 1.2's sources with the patches of derivatives/deep on top, built by
# the grade's rules into a folder of their own. The top is laid out by the
# top's own stages with release 1.7's settings and the larger SRAM, on release
# 1.5's partition, which is signed off again at 75 MHz.
DEEP_DIR := derivatives/deep
DEEP_TOP := gdr_top_deep
DEEP_BUILD := build/deep
DEEP_SRC := $(DEEP_BUILD)/src
DEEP_PATCHES := $(sort $(wildcard eco/saturate/*.patch)) $(sort $(wildcard $(DEEP_DIR)/*.patch))
DEEP_PERIOD_NS := 13.333
DEEP_SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
DEEP_CHAIN := gdr_chain_deep
DEEP_TOP_SETTINGS := flow/gdr_top/deep.tcl
DEEP_TOP_BUILD := build/$(DEEP_TOP)
DEEP_CHECKS := build/checks_deep

DEEP_GRADE := GRADE_BUILD=$(DEEP_BUILD) GRADE_TOP=$(DEEP_TOP) GRADE_PATCHES="$(DEEP_PATCHES)" \
  GRADE_PERIOD_NS=$(DEEP_PERIOD_NS) GRADE_TOP_RTL="$(addprefix $(DEEP_SRC)/,$(TOP_RTL))" \
  GRADE_CHECKS=$(DEEP_CHECKS) GRADE_DOC_SUFFIX=_deep GRADE_DOC_TITLE=", release 1.7" \
  GRADE_FLOW_ENV="TOP_SETTINGS=$(CURDIR)/$(DEEP_TOP_SETTINGS) SRAM_NAME=$(DEEP_SRAM)" SRAM_NAME=$(DEEP_SRAM) \
  TOP_SETUP="$(TOP_SETUP) $(DEEP_TOP_SETTINGS) $(SP_SPARE_FILES) flow/lib/npc_cells.tcl" \
  GRADE_FINISH="grade-eco grade-gds grade-holes" GRADE_CHAIN_SIGNOFF= \
  CHAIN_BUILD=$(SP_CHAIN_BUILD) CHAIN_SIGNOFF_LAYOUT=$(SP_CHAIN_SIGNOFF_LAYOUT) \
  GRADE_CHECK_CHAIN=$(DEEP_CHAIN) GRADE_CHAIN_BUILD=$(notdir $(SP_CHAIN_BUILD)) CHECK_CHAIN_PARASITICS=$(DEEP_CHAIN)

# The environment of the derivative's own sessions outside the top's stages
DEEP_ENV := FLOW_ROOT=$(CURDIR)/$(DEEP_BUILD)/root TOP_SETTINGS=$(CURDIR)/$(DEEP_TOP_SETTINGS) SRAM_NAME=$(DEEP_SRAM) \
  CORE_PERIOD_NS=$(DEEP_PERIOD_NS)

DEEP_TARGETS := $(addprefix deep-,sources root checks views holes $(filter-out check-floorplan picture,$(GRADE_STAGES)))

.PHONY: $(DEEP_TARGETS) deep-layout deep-judge deep-signoff deep-spares deep-map deep-route-check

$(DEEP_TARGETS): deep-%:
	@$(MAKE) --no-print-directory grade-$* $(DEEP_GRADE)

# The floorplan judged at global route: the placed top routed globally with
# the flow's layer adjustments, its overflow and congestion map reported
deep-route-check: deep-place
	@echo "== $(DEEP_TOP) global route of the placed top"
	@mkdir -p $(DEEP_TOP_BUILD)/reports
	@$(DEEP_ENV) FLOW_SCRIPTS=$(CURDIR)/scripts $(PNR) -log $(DEEP_TOP_BUILD)/logs/route_check.log \
	  flow/gdr_top/route_check.tcl > /dev/null \
	  || { tail -n 30 $(DEEP_TOP_BUILD)/logs/route_check.log; echo "$(DEEP_TOP) global route check failed"; exit 1; }
	@grep -E "^route_check:|^worst slack|^Total|GRT-9011" $(DEEP_TOP_BUILD)/logs/route_check.log
	@cat $(DEEP_TOP_BUILD)/reports/route_check_map.txt

# The layout to its final GDS: the top's stages, a timing run for the ECO
# round's parasitics, whose verdict does not stop make, then the ECO round,
# GDS and holes. Release 1.5's partition and release 1.2's routed top must be
# built first (make sp-signoff and make signoff).
deep-layout:
	@for file in $(SP_CHAIN_BUILD)/final.def $(SP_CHAIN_BUILD)/views/views.done build/gdr_top/final.def \
	  build/gdr_chain/final.def; do \
	  test -f $$file || { echo "no $$file: build releases 1.2 and 1.5 first (make signoff, make sp-signoff)"; exit 1; }; \
	done
	$(MAKE) --no-print-directory deep-synth deep-place deep-route-check deep-cts deep-route
	-signoff run signoff/$(DEEP_TOP).toml -j $(THREADS) --only timing --out build/signoff_$(DEEP_TOP)_layout
	$(MAKE) --no-print-directory grade-eco grade-gds grade-holes $(DEEP_GRADE)

# Both configurations' sign-off, the derivative's tests, the project's checks
# on the top, and the spare report with the dry run of release 1.6's mapping
deep-judge:
	@failed=""; \
	signoff run signoff/$(DEEP_CHAIN).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(DEEP_CHAIN) \
	  || failed="$$failed $(DEEP_CHAIN)"; \
	signoff run signoff/$(DEEP_TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(DEEP_TOP) \
	  || failed="$$failed $(DEEP_TOP)"; \
	$(MAKE) --no-print-directory deep-tests || failed="$$failed deep-tests"; \
	$(MAKE) --no-print-directory deep-checks || failed="$$failed deep-checks"; \
	$(MAKE) --no-print-directory deep-spares deep-map || failed="$$failed deep-spares"; \
	if [ -n "$$failed" ]; then echo "release 1.7 sign-off failed:$$failed"; exit 1; fi; \
	echo "release 1.7 sign-off passed"

deep-signoff:
	$(MAKE) --no-print-directory deep-layout
	$(MAKE) --no-print-directory deep-judge

# Release 1.6's change mapped onto the derivative's placed spares, as a dry
# run: the mapping and its checks only, nothing is reconnected or released
DEEP_MAP := $(DEEP_TOP_BUILD)/eco_map
deep-map:
	@mkdir -p $(DEEP_MAP)
	@echo "== $(DEEP_TOP) map of release 1.6's change onto its spares"
	@$(DEEP_ENV) ECO_PYTHON=$(or $(PYTHON_EXE),python3) ECO_MAP_ONLY=1 \
	  ECO_DB=$(CURDIR)/$(DEEP_TOP_BUILD)/final.odb ECO_OUT=$(CURDIR)/$(DEEP_MAP) \
	  $(PNR) -log $(DEEP_MAP)/map.log $(TOP_FLOW)/metal_eco.tcl > /dev/null \
	  || { grep -E "^metal eco|^eco map|Error" $(DEEP_MAP)/map.log | tail -n 20; echo "$(DEEP_TOP) map failed"; exit 1; }
	@grep -E "^metal eco:|^eco map: [0-9pg]" $(DEEP_MAP)/map.log

# Spare report of the top: every register within 150 um of a cluster, and the
# spares near the counters and registers
deep-spares:
	@$(MAKE) --no-print-directory spare-report SPARE_LEVEL=gdr_top SPARE_DEF=$(DEEP_TOP_BUILD)/final.def \
	  SPARE_OUT=$(DEEP_TOP_BUILD)/reports/spares_gdr_top.txt

# The derivative's tests: the function's (model, bench copy, unit bench) and
# the stall and limit benches, with a summary that fails if any target failed
include $(DEEP_DIR)/tests.mk
-include $(DEEP_DIR)/benches.mk

.PHONY: deep-tests
deep-tests: deep-sources eco-sources
	@failed=""; start=$$(date +%s); \
	for target in $(DEEP_TEST_TARGETS) $(DEEP_BENCH_TARGETS); do \
	  $(MAKE) -s --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	echo "deep tests: $$(echo $$failed | wc -w) of $(words $(DEEP_TEST_TARGETS) $(DEEP_BENCH_TARGETS)) targets failed$${failed:+:$$failed}," \
	  "$$(( $$(date +%s) - start )) s"; \
	[ -z "$$failed" ]

# Floorplan and scan targets of the placed top, with the derivative's settings
DEEP_FLOORPLAN_CHECK := SRAM_NAME=$(DEEP_SRAM) python3 scripts/check_floorplan.py --level gdr_top \
  --floorplan $(DEEP_TOP_BUILD)/floorplan.def --more-settings $(DEEP_TOP_SETTINGS) \
  --chain-lef $(SP_CHAIN_BUILD)/views/gdr_chain.lef

.PHONY: deep-check-floorplan deep-pin-check-bad
deep-check-floorplan:
	@mkdir -p $(DEEP_TOP_BUILD)/reports
	@$(DEEP_FLOORPLAN_CHECK) --def $(DEEP_TOP_BUILD)/place.def | tee $(DEEP_TOP_BUILD)/reports/check_floorplan.txt

# The pin margin must fail on a pin moved inside it
deep-pin-check-bad:
	@mkdir -p $(DEEP_TOP_BUILD)/tests
	@sed -f tests/cases/pin_outside_margin.sed $(DEEP_TOP_BUILD)/place.def > $(DEEP_TOP_BUILD)/tests/pin_outside_margin.def
	@if cmp -s $(DEEP_TOP_BUILD)/place.def $(DEEP_TOP_BUILD)/tests/pin_outside_margin.def; then \
	  echo "FAIL pin_outside_margin: the edit changed nothing"; exit 1; fi
	@if $(DEEP_FLOORPLAN_CHECK) --def $(DEEP_TOP_BUILD)/tests/pin_outside_margin.def \
	    > $(DEEP_TOP_BUILD)/tests/pin_outside_margin.log; then \
	  echo "FAIL pin_outside_margin: the check passed on a bad input"; exit 1; \
	elif grep -q "^FAIL pins inside the die by the margin" $(DEEP_TOP_BUILD)/tests/pin_outside_margin.log; then \
	  echo "ok   pin_outside_margin: $$(grep '^FAIL pins inside' $(DEEP_TOP_BUILD)/tests/pin_outside_margin.log)"; \
	else \
	  echo "FAIL pin_outside_margin: failed, but not on the pin margin"; exit 1; \
	fi

# The routed top's picture, with the spare clusters marked
DEEP_PICTURES := $(DEEP_TOP_BUILD)/pictures
DEEP_LEFS := $(TECH_LEF) $(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef $(KIT_DIR)/sky130_sram_macros/lef/$(DEEP_SRAM).lef \
  $(SP_CHAIN_BUILD)/views/gdr_chain.lef

.PHONY: deep-picture
deep-picture:
	@mkdir -p $(DEEP_PICTURES) doc/images
	@PICTURE_LEFS="$(DEEP_LEFS)" PICTURE_DEF=$(DEEP_TOP_BUILD)/final.def PICTURE_DIE=1 \
	  PICTURE_PNGS="$(DEEP_PICTURES)/final.png 2000 $(DEEP_PICTURES)/small.png 480" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit scripts/routed_picture.tcl \
	  > $(DEEP_TOP_BUILD)/logs/picture.log 2>&1 || { tail -n 20 $(DEEP_TOP_BUILD)/logs/picture.log; exit 1; }
	@for size in final:7 small:3; do \
	  IFS=: read -r name pixels <<< "$$size"; \
	  python3 scripts/mark_picture.py --picture $(DEEP_PICTURES)/$$name.png --def $(DEEP_TOP_BUILD)/final.def \
	    --lef $(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef --size $$pixels \
	    --mark 'spare_*' yellow --out $(DEEP_PICTURES)/$${name}_marked.png || exit 1; \
	done
	klayout -zz -r scripts/png_palette.py -rd source=$(DEEP_PICTURES)/small_marked.png -rd target=doc/images/$(DEEP_TOP).png
	@test $$(stat -c %s doc/images/$(DEEP_TOP).png) -lt 300000 || { echo "doc/images/$(DEEP_TOP).png is over 300 kB"; exit 1; }
include $(DEEP_DIR)/deep_r2.mk
