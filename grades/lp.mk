# Release 1.4: the 100 MHz grade with its power and area recovered

# Release 1.3's sources with the patches of grades/100_lp on top, built by the
# grade's own rules into folders of their own. The layout adds the settings of
# flow/gdr_top/low_power.tcl to the top's, and the top keeps release 1.2's
# partition, as release 1.3 does.
LP_DIR := grades/100_lp
LP_TOP := gdr_top_100_lp
LP_BUILD := build/grade100_lp
LP_SETTINGS := flow/gdr_top/low_power.tcl
# Listed from the folders, since a sub-make gets GRADE_PATCHES with these already in it
LP_PATCHES := $(sort $(wildcard eco/saturate/*.patch)) $(sort $(wildcard grades/100/*.patch)) \
  $(sort $(wildcard $(LP_DIR)/*.patch))
LP_GRADE := GRADE_BUILD=$(LP_BUILD) GRADE_TOP=$(LP_TOP) GRADE_PATCHES="$(LP_PATCHES)" \
  GRADE_CHECKS=build/checks_100_lp GRADE_DOC_SUFFIX=_100_lp GRADE_DOC_TITLE=", release 1.4" \
  GRADE_FLOW_ENV="TOP_SETTINGS=$(CURDIR)/$(LP_SETTINGS)" TOP_SETUP="$(TOP_SETUP) $(LP_SETTINGS) flow/lib/npc_cells.tcl" \
  TOP_KEEP_MODULES=gdr_output_stage \
  GRADE_COPY_START="// The search mask holds the sectors after the last one served." \
  GRADE_OWN_TESTS="$(GRADE_OWN_TESTS) lp-formal-input lp-formal-input-bad lp-formal-replay lp-formal-replay-bad" \
  GRADE_FINISH="grade-eco grade-gds grade-holes" GRADE_CHAIN_SIGNOFF=

LP_TARGETS := $(addprefix lp-,sources root tests checks views partition holes $(GRADE_STAGES))

.PHONY: $(LP_TARGETS)

# Each target is the grade's own, run on release 1.4's folders and settings
$(LP_TARGETS): lp-%:
	@$(MAKE) --no-print-directory grade-$* $(LP_GRADE)

# Sign-off freezes ports, pins, pin order and outline against release 1.3's
# routed top, so that top is built first (make grade-signoff). The power by
# cell kind and the idle power follow sign-off.
.PHONY: lp-layout lp-judge lp-signoff
lp-layout:
	@test -f build/gdr_top_100/final.def \
	  || { echo "no build/gdr_top_100/final.def: build release 1.3 first (make grade-signoff)"; exit 1; }
	@$(MAKE) --no-print-directory grade-layout $(LP_GRADE)

lp-judge:
	@$(MAKE) --no-print-directory grade-judge $(LP_GRADE)
	@$(MAKE) --no-print-directory power-kinds idle-power

lp-signoff:
	@$(MAKE) --no-print-directory lp-layout
	@$(MAKE) --no-print-directory lp-judge

include grades/lp_formal.mk
