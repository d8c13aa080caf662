# Kept-track outputs cleared at a clock edge: the ECO on the routed top of
# each release that is handed off (1.2, 1.6 and 1.8)

# Each release's sources take one patch more: the merger's (releases 1.2 and
# 1.8) or the grade's output stage (release 1.6). The layout stage gates the D
# pin of every register behind the kept-track outputs with the core reset and
# ties its clear off, on the release's routed top, and its own configuration
# signs the result off. Synthesis of the patched sources gives the netlist that
# sign-off's equivalence compares the layout with.
CLEAR_DIR := eco/output_clear
CLEAR_MERGER_PATCH := $(CLEAR_DIR)/10-merger-clear.patch
CLEAR_STAGE_PATCH := $(CLEAR_DIR)/grade/10-output-stage-clear.patch
CLEAR_SCRIPTS := $(TOP_FLOW)/output_clear.tcl $(TOP_FLOW)/eco_fill.tcl

# The ECO on one routed top: $(call clear_layout,NAME,START_ROOT,BUILD,REGISTERS,FLOW_ENV)
# START_ROOT is the folder whose build/gdr_top holds the release's routed top.
define clear_layout
	@mkdir -p $(3)/logs
	@echo "== $(1) layout"
	@start=$$(date +%s); \
	$(5) FLOW_ROOT=$(CURDIR)/$(2) CLEAR_OUT=$(CURDIR)/$(3) CLEAR_REGISTERS=$(4) \
	  $(PNR) -log $(3)/logs/layout.log $(TOP_FLOW)/output_clear.tcl > /dev/null \
	  || { tail -n 40 $(3)/logs/layout.log; echo "$(1) layout failed"; exit 1; }; \
	grep "^output_clear:" $(3)/logs/layout.log; \
	echo "$(1) layout took $$(( $$(date +%s) - start )) s"
endef

# GDS of one changed top: $(call clear_gds,BUILD,LEFS,CELLS)
define clear_gds
	@echo "== $(1) gds"
	@klayout -zz -r scripts/stream_gds.py -rd def=$(1)/final.def -rd lyt=$(LAYER_MAP_LYT) \
	  -rd lefs="$(2)" -rd cell_gds="$(3)" -rd out=$(1)/final.gds > $(1)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(1)/logs/gds.log; rm -f $(1)/final.gds; exit 1; }
	@grep "^stream_gds" $(1)/logs/gds.log
endef

# Views of one changed top, one session for each corner: $(call clear_views,BUILD,ROOT,FLOW_ENV)
define clear_views
	@mkdir -p $(1)/views $(1)/logs
	@rm -f $(1)/views/views.done
	@for corner in $(TOP_CORNERS); do \
	  echo "== $(1) views, $$corner"; \
	  $(3) FLOW_ROOT=$(CURDIR)/$(2) VIEW_CORNER=$$corner $(PNR) -log $(1)/logs/views_$$corner.log \
	    $(TOP_FLOW)/views.tcl > /dev/null \
	    || { tail -n 40 $(1)/logs/views_$$corner.log; echo "$(1) views failed at $$corner"; exit 1; }; \
	done
	@touch $(1)/views/views.done
endef

# The check that fails before the mend: flat timing of a release's top before
# the ECO, with the core reset's arcs timed, must fail on the kept-track outputs.
# $(call clear_before,NAME,ENVIRONMENT,CHECK VARIABLES)
define clear_before
	@mkdir -p $(CHECKS_TESTS)
	@if $(2) $(MAKE) --no-print-directory flat-timing CHECK_CORE_RESET_ARCS=1 $(3) > $(CHECKS_TESTS)/clear_before_$(1).log 2>&1; then \
	  echo "FAIL clear_before_$(1): flat timing passed on the top before the ECO"; exit 1; \
	elif grep -q "^FAIL func ss_100C_1v60: core reset to a kept-track output setup slack" $(CHECKS_TESTS)/clear_before_$(1).log; then \
	  echo "ok   clear_before_$(1): $$(grep -m1 'core reset to a kept-track output setup' $(CHECKS_TESTS)/clear_before_$(1).log)"; \
	else \
	  echo "FAIL clear_before_$(1): failed, but not on the kept-track outputs (see $(CHECKS_TESTS)/clear_before_$(1).log)"; exit 1; \
	fi
endef

# Sign off a release's top and its ECO's top side by side, the first one's
# output after the second's: $(call clear_signoff_pair,FIRST,SECOND)
define clear_signoff_pair
mkdir -p build/signoff_logs; \
	signoff run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(1) \
	  > build/signoff_logs/$(1).log 2>&1 & first=$$!; \
	signoff run signoff/$(2).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(2) || failed="$$failed $(2)"; \
	wait $$first || failed="$$failed $(1)"; \
	cat build/signoff_logs/$(1).log
endef

# Release 1.2: the ECO on the saturating-counter ECO's top
CLEAR_TOP := gdr_top_saturate_clear
CLEAR_BUILD := build/$(CLEAR_TOP)
CLEAR_ECO_BUILD := build/eco/output_clear
CLEAR_ROOT := $(CLEAR_ECO_BUILD)/root
CLEAR_ECO := ECO_NAME=output_clear ECO_BUILD=$(CLEAR_ECO_BUILD) \
  ECO_PATCHES="$(sort $(wildcard eco/saturate/*.patch)) $(CLEAR_MERGER_PATCH)"
CLEAR_RTL = $(addprefix $(CLEAR_ECO_BUILD)/src/,$(TOP_RTL))

.PHONY: clear-sources clear-synth clear-layout clear-root clear-views clear-checks clear-before

clear-sources:
	@$(MAKE) --no-print-directory eco-sources $(CLEAR_ECO)

# The patched RTL, synthesized as the released top was, for equivalence only
clear-synth: clear-sources
	@$(MAKE) --no-print-directory $(CLEAR_BUILD)/synth.v

$(CLEAR_BUILD)/synth.v: $(CLEAR_RTL) $(TOP_SDC) $(TOP_CHAIN_DONE) tools/synth.tcl tools/tools.mk
	@mkdir -p $(CLEAR_BUILD)/logs
	@echo "== $(CLEAR_TOP) synthesis"
	@rm -rf $(CLEAR_BUILD)/synth_stages
	@SYNTH_TOP=$(TOP_NAME) SYNTH_SOURCES="$(CLEAR_RTL)" \
	SYNTH_LIBS="$(SLOW_LIB) $(SRAM_TYPICAL_LIB) $(TOP_CHAIN_SLOW_LIB)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_SDC=$(TOP_SDC_FUNC) SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(CLEAR_BUILD)/synth_stages SYNTH_REPORT=$(CLEAR_BUILD)/synth.rpt \
	THREADS=$(THREADS) $(SYNTH) > $(CLEAR_BUILD)/logs/synth.log 2>&1 || { tail -n 20 $(CLEAR_BUILD)/logs/synth.log; exit 1; }
	@tail -n 3 $(CLEAR_BUILD)/logs/synth.log

$(CLEAR_BUILD)/final.odb $(CLEAR_BUILD)/final.def &: $(SATURATE_BUILD)/final.odb $(CLEAR_SCRIPTS) $(TOP_SETUP)
	@$(MAKE) --no-print-directory saturate-root
	$(call clear_layout,$(CLEAR_TOP),$(SATURATE_ROOT),$(CLEAR_BUILD),76,)

$(CLEAR_BUILD)/final.gds: $(CLEAR_BUILD)/final.def $(CHAIN_BUILD)/final.gds scripts/stream_gds.py
	$(call clear_gds,$(CLEAR_BUILD),$(TOP_GDS_LEFS),$(TOP_GDS_CELLS))

clear-layout: clear-synth
	@$(MAKE) --no-print-directory $(CLEAR_BUILD)/final.gds

clear-root:
	@rm -rf $(CLEAR_ROOT)
	@mkdir -p $(CLEAR_ROOT)/build
	@ln -sfn $(CURDIR)/constraints $(CLEAR_ROOT)/constraints
	@ln -sfn $(CURDIR)/$(CHAIN_BUILD) $(CLEAR_ROOT)/build/gdr_chain
	@ln -sfn $(CURDIR)/$(CLEAR_BUILD) $(CLEAR_ROOT)/build/gdr_top

clear-views: $(CLEAR_BUILD)/views/views.done

$(CLEAR_BUILD)/views/views.done: $(CLEAR_BUILD)/final.odb $(TOP_FLOW)/views.tcl $(TOP_SETUP) $(TOP_SDC)
	@$(MAKE) --no-print-directory clear-root
	$(call clear_views,$(CLEAR_BUILD),$(CLEAR_ROOT),)

clear-checks:
	@$(MAKE) --no-print-directory checks CHECK_TOP=$(CLEAR_TOP) CHECK_CORE_RESET_ARCS=1

clear-before:
	$(call clear_before,1.2,,CHECK_TOP=gdr_top_saturate CHECKS_BUILD=build/checks_before)

# Release 1.6: the ECO on the metal-only change's top
MO_CLEAR_TOP := gdr_top_100_mo_clear
MO_CLEAR_BUILD := build/$(MO_CLEAR_TOP)
MO_CLEAR_GRADE = $(MO_LAYOUT) GRADE_BUILD=build/grade100_mo_clear GRADE_TOP=$(MO_CLEAR_TOP) \
  GRADE_PATCHES="$(MO_PATCHES) $(CLEAR_STAGE_PATCH)" GRADE_CHECKS=build/checks_100_mo_clear

.PHONY: mo-clear-sources mo-clear-synth mo-clear-layout mo-clear-views mo-clear-checks mo-clear-before mo-clear-handoff

mo-clear-sources:
	@$(MAKE) --no-print-directory grade-sources $(MO_CLEAR_GRADE)

mo-clear-synth:
	@$(MAKE) --no-print-directory grade-synth $(MO_CLEAR_GRADE)

$(MO_CLEAR_BUILD)/final.odb $(MO_CLEAR_BUILD)/final.def &: $(MO_TOP_BUILD)/final.odb $(CLEAR_SCRIPTS) $(TOP_SETUP) \
    $(SP_TOP_SETTINGS)
	@$(MAKE) --no-print-directory mo-root
	$(call clear_layout,$(MO_CLEAR_TOP),$(MO_ROOT),$(MO_CLEAR_BUILD),152,$(MO_FLOW_ENV))

$(MO_CLEAR_BUILD)/final.gds: $(MO_CLEAR_BUILD)/final.def $(SP_CHAIN_BUILD)/final.gds scripts/stream_gds.py
	$(call clear_gds,$(MO_CLEAR_BUILD),$(MO_LEFS),$(KIT_DIR)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(TOP_SRAM_GDS) $(SP_CHAIN_BUILD)/final.gds)

mo-clear-layout: mo-clear-synth
	@$(MAKE) --no-print-directory $(MO_CLEAR_BUILD)/final.gds

mo-clear-views:
	@$(MAKE) --no-print-directory grade-views $(MO_CLEAR_GRADE)

mo-clear-checks:
	@$(MAKE) --no-print-directory grade-checks $(MO_CLEAR_GRADE) GRADE_CHECK_CHAIN=$(SP_CHAIN) \
	  GRADE_CHAIN_BUILD=$(notdir $(SP_CHAIN_BUILD)) CHECK_CHAIN_PARASITICS=$(SP_CHAIN) GRADE_DOC_SUFFIX=_100_mo \
	  GRADE_DOC_TITLE=", release 1.6" GRADE_CHECK_SYNTH=$(MO_TOP_BUILD)/synth.v CHECK_CORE_RESET_ARCS=1

mo-clear-before:
	$(call clear_before,1.6,CORE_PERIOD_NS=$(GRADE_PERIOD_NS),CHECK_TOP=$(MO_TOP) CHECKS_BUILD=build/checks_before_100_mo CHECK_CHAIN_BUILD=$(notdir $(SP_CHAIN_BUILD)) CHECK_CHAIN_PARASITICS=$(SP_CHAIN))

mo-clear-handoff:
	@$(MAKE) --no-print-directory grade-handoff $(MO_CLEAR_GRADE) GRADE_CHECK_CHAIN=$(SP_CHAIN) \
	  GRADE_CHAIN_BUILD=$(notdir $(SP_CHAIN_BUILD))

# Release 1.8: the ECO on the derivative's second layout
DEEP_R2_CLEAR_TOP := gdr_top_deep_r2_clear
DEEP_R2_CLEAR_BUILD := build/$(DEEP_R2_CLEAR_TOP)
DEEP_R2_CLEAR_GRADE = $(DEEP_R2_GRADE) GRADE_BUILD=build/deep_r2_clear GRADE_TOP=$(DEEP_R2_CLEAR_TOP) \
  GRADE_PATCHES="$(DEEP_PATCHES) $(CLEAR_MERGER_PATCH)" GRADE_TOP_RTL="$(addprefix build/deep_r2_clear/src/,$(TOP_RTL))" \
  GRADE_CHECKS=build/checks_deep_r2_clear

.PHONY: deep-r2-clear-sources deep-r2-clear-synth deep-r2-clear-layout deep-r2-clear-views deep-r2-clear-checks \
        deep-r2-clear-before deep-r2-clear-handoff

deep-r2-clear-sources:
	@$(MAKE) --no-print-directory grade-sources $(DEEP_R2_CLEAR_GRADE)

deep-r2-clear-synth:
	@$(MAKE) --no-print-directory grade-synth $(DEEP_R2_CLEAR_GRADE)

$(DEEP_R2_CLEAR_BUILD)/final.odb $(DEEP_R2_CLEAR_BUILD)/final.def &: $(DEEP_R2_TOP_BUILD)/final.odb $(CLEAR_SCRIPTS) \
    $(TOP_SETUP) $(DEEP_TOP_SETTINGS) $(DEEP_R2_TOP_SETTINGS)
	@$(MAKE) --no-print-directory grade-root $(DEEP_R2_GRADE)
	$(call clear_layout,$(DEEP_R2_CLEAR_TOP),$(DEEP_R2_BUILD)/root,$(DEEP_R2_CLEAR_BUILD),76,TOP_SETTINGS=$(CURDIR)/$(DEEP_R2_TOP_SETTINGS) SRAM_NAME=$(DEEP_SRAM) CORE_PERIOD_NS=$(DEEP_PERIOD_NS))

$(DEEP_R2_CLEAR_BUILD)/final.gds: $(DEEP_R2_CLEAR_BUILD)/final.def $(SP_CHAIN_BUILD)/final.gds scripts/stream_gds.py
	$(call clear_gds,$(DEEP_R2_CLEAR_BUILD),$(DEEP_LEFS),$(KIT_DIR)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(KIT_DIR)/sky130_sram_macros/gds/$(DEEP_SRAM).gds $(SP_CHAIN_BUILD)/final.gds)

deep-r2-clear-layout: deep-r2-clear-synth
	@$(MAKE) --no-print-directory $(DEEP_R2_CLEAR_BUILD)/final.gds

deep-r2-clear-views:
	@$(MAKE) --no-print-directory grade-views $(DEEP_R2_CLEAR_GRADE)

deep-r2-clear-checks:
	@$(MAKE) --no-print-directory grade-checks $(DEEP_R2_CLEAR_GRADE) GRADE_CHECK_SYNTH=$(DEEP_R2_TOP_BUILD)/synth.v \
	  CHECK_CORE_RESET_ARCS=1

deep-r2-clear-before:
	$(call clear_before,1.8,SRAM_NAME=$(DEEP_SRAM) CORE_PERIOD_NS=$(DEEP_PERIOD_NS),CHECK_TOP=$(DEEP_R2_TOP) CHECKS_BUILD=build/checks_before_deep_r2 CHECK_CHAIN_BUILD=$(notdir $(SP_CHAIN_BUILD)) CHECK_CHAIN_PARASITICS=$(DEEP_CHAIN))

deep-r2-clear-handoff:
	@$(MAKE) --no-print-directory grade-handoff $(DEEP_R2_CLEAR_GRADE)
