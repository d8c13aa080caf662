# Release 1.6: a metal-only change on release 1.5's routed top

# The change's RTL and bench are eco/status's patches on release 1.4's sources
# (eco/status/status.mk). Its layout starts from release 1.5's routed top: the
# top's metal ECO stage maps the change onto the spare cells and reconnects
# them, and the changed nets are routed on met1 to met3 with every other net
# held (flow/metal_eco.mk). Synthesis of the patched RTL gives the netlist that
# sign-off's equivalence compares the layout with.
MO_ROOT := $(MO_BUILD)/root
MO_TOP_BUILD := build/$(MO_TOP)
MO_START := build/$(SP_TOP)
MO_ECO_DIR := $(MO_TOP_BUILD)/eco
MO_FLOW_ENV := FLOW_ROOT=$(CURDIR)/$(MO_ROOT) TOP_SETTINGS=$(CURDIR)/$(SP_TOP_SETTINGS) CORE_PERIOD_NS=$(GRADE_PERIOD_NS) \
  ECO_PYTHON=$(or $(PYTHON_EXE),python3)
MO_LAYOUT := $(MO_GRADE) GRADE_FLOW_ENV="TOP_SETTINGS=$(CURDIR)/$(SP_TOP_SETTINGS)" \
  TOP_KEEP_MODULES=gdr_output_stage CHAIN_BUILD=$(SP_CHAIN_BUILD)
MO_METAL := METAL_ECO_BUILD=$(MO_ECO_DIR) METAL_ECO_OUT=$(MO_TOP_BUILD)/final.def METAL_ECO_BASE=$(MO_START)/final.def \
  METAL_ECO_FLOW_ENV="$(MO_FLOW_ENV)"
MO_MAP := $(MO_START)/eco_map
MO_LEFS = $(filter-out $(TOP_CHAIN_VIEWS)/gdr_chain.lef,$(TOP_GDS_LEFS)) $(SP_CHAIN_BUILD)/views/gdr_chain.lef

.PHONY: mo-root mo-synth mo-map mo-map-bad mo-diode-test mo-eco mo-gds mo-masks mo-picture mo-layout mo-judge mo-signoff

# The folder that the top's scripts run on: release 1.6's top with release 1.5's partition
mo-root:
	@mkdir -p $(MO_ROOT)/build $(MO_TOP_BUILD)/logs
	@ln -sfn $(CURDIR)/constraints $(MO_ROOT)/constraints
	@ln -sfn $(CURDIR)/doc $(MO_ROOT)/doc
	@ln -sfn $(CURDIR)/$(SP_CHAIN_BUILD) $(MO_ROOT)/build/gdr_chain
	@ln -sfn $(CURDIR)/$(MO_TOP_BUILD) $(MO_ROOT)/build/gdr_top

# The patched RTL synthesized
mo-synth: mo-sources mo-root
	@$(MAKE) --no-print-directory grade-synth $(MO_LAYOUT)

# Map the change onto release 1.5's spares, and fail where a cell of it would
# lie over 150 um from a source or load or drive more wire than its kind may
mo-map: mo-root
	@mkdir -p $(MO_MAP)
	@echo "== $(MO_TOP) map onto $(SP_TOP)'s spares"
	@$(MO_FLOW_ENV) ECO_MAP_ONLY=1 ECO_DB=$(CURDIR)/$(MO_START)/final.odb ECO_OUT=$(CURDIR)/$(MO_MAP) \
	  $(PNR) -log $(MO_MAP)/map.log $(TOP_FLOW)/metal_eco.tcl > /dev/null \
	  || { grep -E "^metal eco|^eco map|Error" $(MO_MAP)/map.log | tail -n 20; echo "$(MO_TOP) map failed"; exit 1; }
	@grep -E "^metal eco:|^eco map: [0-9pg]" $(MO_MAP)/map.log

# The same check on run mo-7's mapping (with the clear term's buffer beside
# its inverter) must stop on the NOR2 that drove 157 um of wire at 1.047 ns
MO_MAP_BAD := $(MO_START)/eco_map_bad
mo-map-bad: mo-root tests/cases/eco_map_run_mo7.txt
	@mkdir -p $(MO_MAP_BAD)
	@if $(MO_FLOW_ENV) ECO_MAP_ONLY=1 ECO_DB=$(CURDIR)/$(MO_START)/final.odb ECO_OUT=$(CURDIR)/$(MO_MAP_BAD) \
	  ECO_ASSIGNMENT=$(CURDIR)/tests/cases/eco_map_run_mo7.txt \
	  $(PNR) -log $(MO_MAP_BAD)/map.log $(TOP_FLOW)/metal_eco.tcl > /dev/null; then \
	  echo "FAIL mo_map_bad: run mo-7's mapping passed"; exit 1; \
	elif grep -q "FAULT status_hold_3 on spare_2_nor2_0 drives" $(MO_MAP_BAD)/map.log; then \
	  echo "ok   mo_map_bad: $$(grep -m1 'FAULT status_hold_3' $(MO_MAP_BAD)/map.log)"; \
	else \
	  echo "FAIL mo_map_bad: failed, but not on the NOR2's wire (see $(MO_MAP_BAD)/map.log)"; exit 1; \
	fi

# The diode round on a forced list: the stage puts a spare diode on a net of
# the change, the net is routed with its diode and the check passes; with no
# free diode within 1 um of a gate the stage must stop.
MO_DIODE_TEST := $(MO_START)/eco_diode_test
MO_DIODE_NETS := tests/cases/eco_diode_nets.txt
MO_DIODE_STAGE = $(MO_FLOW_ENV) ECO_DB=$(CURDIR)/$(MO_START)/final.odb ECO_OUT=$(CURDIR)/$(MO_DIODE_TEST) \
  ECO_DIODE_NETS=$(CURDIR)/$(MO_DIODE_NETS) $(PNR) $(TOP_FLOW)/metal_eco.tcl
.PHONY: mo-diode-test
mo-diode-test: mo-root $(MO_DIODE_NETS)
	@test -f $(MO_ECO_DIR)/patched.def || { echo "no $(MO_ECO_DIR)/patched.def: run make mo-eco first"; exit 1; }
	@rm -rf $(MO_DIODE_TEST)
	@mkdir -p $(MO_DIODE_TEST)/logs
	@cp $(MO_ECO_DIR)/patched.def $(MO_DIODE_TEST)/patched_before.def
	@$(MO_DIODE_STAGE) -log $(MO_DIODE_TEST)/logs/metal_eco.log > /dev/null \
	  || { grep -E "^metal eco|Error" $(MO_DIODE_TEST)/logs/metal_eco.log | tail -n 20; echo "FAIL mo_diode: the stage failed"; exit 1; }
	@grep "^metal eco: diode round" $(MO_DIODE_TEST)/logs/metal_eco.log
	@$(MAKE) --no-print-directory eco-splice eco-check METAL_ECO_BUILD=$(MO_DIODE_TEST) \
	  METAL_ECO_OUT=$(MO_DIODE_TEST)/final.def METAL_ECO_BASE=$(MO_START)/final.def METAL_ECO_FLOW_ENV="$(MO_FLOW_ENV)" \
	  || { echo "FAIL mo_diode: the net with its diode was not routed clean"; exit 1; }
	@python3 scripts/def_pins.py --def $(MO_DIODE_TEST)/final.def --nets $(MO_DIODE_NETS) --master sky130_fd_sc_hd__diode_2 \
	  || { echo "FAIL mo_diode: a listed net holds no spare diode in the routed DEF"; exit 1; }
	@if python3 scripts/def_pins.py --def $(MO_DIODE_TEST)/patched_before.def --nets $(MO_DIODE_NETS) \
	  --master sky130_fd_sc_hd__diode_2 > $(MO_DIODE_TEST)/logs/no_diode.log 2>&1; then \
	  echo "FAIL mo_diode_none: the pin check passed on the change without its diode round"; exit 1; \
	elif grep -q "holds no pin of a sky130_fd_sc_hd__diode_2" $(MO_DIODE_TEST)/logs/no_diode.log; then \
	  echo "ok   mo_diode_none: $$(grep -m1 'holds no pin' $(MO_DIODE_TEST)/logs/no_diode.log)"; \
	else echo "FAIL mo_diode_none: failed, but not on the missing diode"; exit 1; fi
	@if ECO_DIODE_LIMIT=1 $(MO_DIODE_STAGE) -log $(MO_DIODE_TEST)/logs/far.log > /dev/null 2>&1; then \
	  echo "FAIL mo_diode_far: the stage passed with no diode within 1 um"; exit 1; \
	elif grep -q "no free spare diode within 1 um" $(MO_DIODE_TEST)/logs/far.log; then \
	  echo "ok   mo_diode_far: $$(grep -m1 'no free spare diode' $(MO_DIODE_TEST)/logs/far.log)"; \
	else echo "FAIL mo_diode_far: stopped, but not on the diode's distance"; exit 1; fi
	@echo "mo diode test passed"

# Slew of each net that the change touched, at ss with sign-off's parasitics of
# release 1.6 and release 1.5, after both sign-offs (a report; sign-off judges)
MO_SLEWS := $(MO_TOP_BUILD)/reports/eco_slews.txt
MO_SLEW_ENV = $(MO_FLOW_ENV) ECO_SLEW_NETS=$(CURDIR)/$(MO_ECO_DIR)/changed_nets.txt \
  ECO_SLEW_DB=$(CURDIR)/$(MO_TOP_BUILD)/final.odb ECO_SLEW_SPEF=$(CURDIR)/build/signoff/$(MO_TOP)/parasitics/ss_100C_1v60.spef \
  ECO_SLEW_BASE_DB=$(CURDIR)/$(MO_START)/final.odb \
  ECO_SLEW_BASE_SPEF=$(CURDIR)/build/signoff/$(SP_TOP)/parasitics/ss_100C_1v60.spef \
  ECO_SLEW_BASE_OUT=$(CURDIR)/$(MO_TOP_BUILD)/reports/eco_slews_base.tsv
.PHONY: mo-slews
mo-slews: mo-root
	@mkdir -p $(MO_TOP_BUILD)/reports
	@$(MO_SLEW_ENV) ECO_SLEW_PASS=base ECO_SLEW_OUT=$(CURDIR)/$(MO_TOP_BUILD)/reports/eco_slews_base.tsv \
	  $(PNR) -log $(MO_TOP_BUILD)/logs/eco_slews_base.log $(TOP_FLOW)/eco_slews.tcl > /dev/null \
	  || { tail -n 5 $(MO_TOP_BUILD)/logs/eco_slews_base.log; echo "mo-slews failed on release 1.5"; exit 1; }
	@$(MO_SLEW_ENV) ECO_SLEW_OUT=$(CURDIR)/$(MO_SLEWS) \
	  $(PNR) -log $(MO_TOP_BUILD)/logs/eco_slews.log $(TOP_FLOW)/eco_slews.tcl > /dev/null \
	  || { tail -n 5 $(MO_TOP_BUILD)/logs/eco_slews.log; echo "mo-slews failed on release 1.6"; exit 1; }
	@grep '^eco_slews:' $(MO_TOP_BUILD)/logs/eco_slews.log
	@head -n 12 $(MO_SLEWS)

# Reconnect the spares, then route the changed nets with every other net held.
# Where a changed net still breaks the antenna rule, the stage runs again with
# the nearest free spare diode on each such net, and the route and check follow.
mo-eco: mo-root
	@mkdir -p $(MO_ECO_DIR)
	@echo "== $(MO_TOP) metal eco"
	@$(MO_FLOW_ENV) ECO_DB=$(CURDIR)/$(MO_START)/final.odb ECO_OUT=$(CURDIR)/$(MO_ECO_DIR) \
	  $(PNR) -log $(MO_ECO_DIR)/metal_eco.log $(TOP_FLOW)/metal_eco.tcl > /dev/null \
	  || { grep -E "^metal eco|^eco map|Error" $(MO_ECO_DIR)/metal_eco.log | tail -n 20; echo "$(MO_TOP) metal eco failed"; exit 1; }
	@grep -E "^metal eco:|^eco map: [0-9pg]" $(MO_ECO_DIR)/metal_eco.log
	@rm -f $(MO_ECO_DIR)/reports/antenna_nets.txt
	@$(MAKE) --no-print-directory eco-splice eco-check $(MO_METAL) || { \
	  test -s $(MO_ECO_DIR)/reports/antenna_nets.txt || exit 1; \
	  cp $(MO_ECO_DIR)/reports/antenna_nets.txt $(MO_ECO_DIR)/diode_nets.txt; \
	  echo "== $(MO_TOP) metal eco: spare diodes on $$(wc -l < $(MO_ECO_DIR)/diode_nets.txt) nets"; \
	  $(MO_FLOW_ENV) ECO_DB=$(CURDIR)/$(MO_START)/final.odb ECO_OUT=$(CURDIR)/$(MO_ECO_DIR) \
	    ECO_DIODE_NETS=$(CURDIR)/$(MO_ECO_DIR)/diode_nets.txt \
	    $(PNR) -log $(MO_ECO_DIR)/metal_eco_diodes.log $(TOP_FLOW)/metal_eco.tcl > /dev/null \
	    || { grep -E "^metal eco|Error" $(MO_ECO_DIR)/metal_eco_diodes.log | tail -n 20; exit 1; }; \
	  grep "^metal eco: diode round" $(MO_ECO_DIR)/metal_eco_diodes.log; \
	  $(MAKE) --no-print-directory eco-splice eco-check $(MO_METAL); }
	@$(MO_FLOW_ENV) $(PNR) -log $(MO_TOP_BUILD)/logs/eco_database.log $(TOP_FLOW)/eco_database.tcl > /dev/null \
	  || { tail -n 20 $(MO_TOP_BUILD)/logs/eco_database.log; exit 1; }
	@grep "^eco_database" $(MO_TOP_BUILD)/logs/eco_database.log

# GDS of the changed top
mo-gds: mo-root
	@echo "== $(MO_TOP) gds"
	@klayout -zz -r scripts/stream_gds.py -rd def=$(MO_TOP_BUILD)/final.def -rd lyt=$(LAYER_MAP_LYT) \
	  -rd lefs="$(MO_LEFS)" -rd cell_gds="$(KIT_DIR)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(TOP_SRAM_GDS) $(SP_CHAIN_BUILD)/final.gds" \
	  -rd out=$(MO_TOP_BUILD)/final.gds > $(MO_TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(MO_TOP_BUILD)/logs/gds.log; rm -f $(MO_TOP_BUILD)/final.gds; exit 1; }
	@grep "^stream_gds" $(MO_TOP_BUILD)/logs/gds.log

# The layers on which release 1.6's GDS differs from release 1.5's
mo-masks:
	@$(MAKE) --no-print-directory mask-layers MASK_BEFORE=$(MO_START)/final.gds MASK_AFTER=$(MO_TOP_BUILD)/final.gds \
	  MASK_ALLOWED=li1,mcon,met1,via,met2,via2,met3 MASK_OUT=$(MO_TOP_BUILD)/reports/mask_layers.txt

# Pictures of the changed top, with the spare clusters in yellow and the cells
# that the change took in red
MO_PICTURES := $(MO_TOP_BUILD)/pictures

mo-picture:
	@mkdir -p $(MO_PICTURES) doc/images
	@PICTURE_LEFS="$(MO_LEFS)" PICTURE_DEF=$(MO_TOP_BUILD)/final.def PICTURE_DIE=1 \
	  PICTURE_PNGS="$(MO_PICTURES)/final.png 2000 $(MO_PICTURES)/small.png 480" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit scripts/routed_picture.tcl \
	  > $(MO_TOP_BUILD)/logs/picture.log 2>&1 || { tail -n 20 $(MO_TOP_BUILD)/logs/picture.log; exit 1; }
	@for size in final:7 small:3; do \
	  IFS=: read -r name pixels <<< "$$size"; \
	  python3 scripts/mark_picture.py --picture $(MO_PICTURES)/$$name.png --def $(MO_TOP_BUILD)/final.def \
	    --lef $(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef --size $$pixels \
	    --mark 'spare_*' yellow --mark @$(MO_ECO_DIR)/eco_cells.txt red --out $(MO_PICTURES)/$${name}_marked.png \
	    || exit 1; \
	done
	klayout -zz -r scripts/png_palette.py -rd source=$(MO_PICTURES)/small_marked.png -rd target=doc/images/$(MO_TOP).png
	@test $$(stat -c %s doc/images/$(MO_TOP).png) -lt 300000 || { echo "doc/images/$(MO_TOP).png is over 300 kB"; exit 1; }

# The change on release 1.5's top, then its sign-off, masks, tests and checks
mo-layout:
	@test -f $(MO_START)/final.odb || { echo "no $(MO_START)/final.odb: build release 1.5 first (make sp-signoff)"; exit 1; }
	$(MAKE) --no-print-directory mo-synth mo-eco mo-gds mo-clear-layout

mo-judge:
	@failed=""; \
	$(call clear_signoff_pair,$(MO_TOP),$(MO_CLEAR_TOP)); \
	$(MAKE) --no-print-directory mo-masks || failed="$$failed mo-masks"; \
	$(MAKE) --no-print-directory mo-map-bad || failed="$$failed mo-map-bad"; \
	$(MAKE) --no-print-directory mo-diode-test || failed="$$failed mo-diode-test"; \
	$(MAKE) --no-print-directory mo-clear-checks || failed="$$failed mo-clear-checks"; \
	$(MAKE) --no-print-directory mo-clear-before || failed="$$failed mo-clear-before"; \
	$(MAKE) --no-print-directory mo-tests || failed="$$failed mo-tests"; \
	if [ -n "$$failed" ]; then echo "release 1.6 sign-off failed:$$failed"; exit 1; fi; \
	echo "release 1.6 sign-off passed"

mo-signoff:
	$(MAKE) --no-print-directory mo-layout
	$(MAKE) --no-print-directory mo-judge

# The top's views, one session for each corner, and the hand-off of release 1.6, whose
# top is the output clear ECO's
.PHONY: mo-views mo-handoff
mo-views: mo-root
	@$(MAKE) --no-print-directory grade-views $(MO_LAYOUT)

mo-handoff:
	@$(MAKE) --no-print-directory mo-clear-handoff

# The project's checks on release 1.6's top and release 1.5's partition
.PHONY: mo-checks
mo-checks: mo-root
	@$(MAKE) --no-print-directory grade-checks $(MO_LAYOUT) GRADE_CHECKS=build/checks_100_mo GRADE_DOC_SUFFIX=_100_mo \
	  GRADE_DOC_TITLE=", release 1.6" GRADE_CHECK_CHAIN=$(SP_CHAIN) GRADE_CHAIN_BUILD=$(notdir $(SP_CHAIN_BUILD)) \
	  CHECK_CHAIN_PARASITICS=$(SP_CHAIN)
