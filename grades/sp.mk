# Release 1.5: the 100 MHz grade with spare cells at both levels

# The partition is laid out again by its own stages with spare cells, in a
# folder of its own, and the top is release 1.4's sources and settings with
# spare cells, on that partition.
SP_DIR := grades/100_sp
SP_TOP := gdr_top_100_sp
SP_BUILD := build/grade100_sp
SP_CHAIN := gdr_chain_100_sp
SP_CHAIN_BUILD := build/gdr_chain_sp
SP_CHAIN_ROOT := $(SP_BUILD)/chain_root
SP_CHAIN_SIGNOFF_LAYOUT := build/signoff_chain_sp_layout
SP_CHAIN_SETTINGS := flow/gdr_chain/spares.tcl
SP_TOP_SETTINGS := flow/gdr_top/spares.tcl
SP_SPARE_FILES := flow/lib/spares.tcl flow/lib/spare_mix.tcl flow/gdr_top/spare_plan.tcl

# The partition's stages, run by the partition's own rules on its folder
SP_CHAIN_MAKE = FLOW_ROOT=$(CURDIR)/$(SP_CHAIN_ROOT) CHAIN_SETTINGS=$(CURDIR)/$(SP_CHAIN_SETTINGS) \
  $(MAKE) --no-print-directory CHAIN_BUILD=$(SP_CHAIN_BUILD) CHAIN_SIGNOFF_LAYOUT=$(SP_CHAIN_SIGNOFF_LAYOUT) \
  CHAIN_SETUP="$(CHAIN_SETUP) $(SP_CHAIN_SETTINGS) $(SP_SPARE_FILES)"

.PHONY: sp-chain-root sp-partition-layout sp-partition sp-chain-%

sp-chain-root:
	@mkdir -p $(SP_CHAIN_ROOT)/build $(SP_CHAIN_BUILD)
	@ln -sfn $(CURDIR)/$(SP_CHAIN_BUILD) $(SP_CHAIN_ROOT)/build/gdr_chain

# One stage of the partition: make sp-chain-place, sp-chain-cts and so on
sp-chain-%: sp-chain-root
	@$(SP_CHAIN_MAKE) chain-$*

# The partition to its views: its stages, a timing run for the ECO round's
# parasitics, whose verdict does not stop make, then the ECO round, GDS and
# views. Its sign-off reads release 1.4's sources for the bench.
sp-partition: sp-chain-root lp-sources
	@$(SP_CHAIN_MAKE) chain-place chain-cts chain-route
	-signoff run signoff/$(SP_CHAIN).toml -j $(THREADS) --only timing --out $(SP_CHAIN_SIGNOFF_LAYOUT)
	@$(SP_CHAIN_MAKE) chain-eco chain-gds chain-views

# The top: release 1.4's sources, settings and tests, with the spare cells'
# settings, on release 1.5's partition
SP_GRADE := GRADE_BUILD=$(SP_BUILD) GRADE_TOP=$(SP_TOP) GRADE_PATCHES="$(LP_PATCHES)" \
  GRADE_CHECKS=build/checks_100_sp GRADE_DOC_SUFFIX=_100_sp GRADE_DOC_TITLE=", release 1.5" \
  GRADE_FLOW_ENV="TOP_SETTINGS=$(CURDIR)/$(SP_TOP_SETTINGS)" \
  TOP_SETUP="$(TOP_SETUP) $(LP_SETTINGS) $(SP_TOP_SETTINGS) $(SP_SPARE_FILES) flow/lib/npc_cells.tcl" \
  TOP_KEEP_MODULES=gdr_output_stage \
  GRADE_COPY_START="// The search mask holds the sectors after the last one served." \
  GRADE_OWN_TESTS="$(GRADE_OWN_TESTS) lp-formal-input lp-formal-input-bad lp-formal-replay lp-formal-replay-bad" \
  GRADE_FINISH="grade-eco grade-mask-move grade-gds grade-holes" GRADE_CHAIN_SIGNOFF=$(SP_CHAIN) \
  CHAIN_BUILD=$(SP_CHAIN_BUILD) CHAIN_SIGNOFF_LAYOUT=$(SP_CHAIN_SIGNOFF_LAYOUT) \
  GRADE_CHECK_CHAIN=$(SP_CHAIN) GRADE_CHAIN_BUILD=$(notdir $(SP_CHAIN_BUILD)) CHECK_CHAIN_PARASITICS=$(SP_CHAIN)

SP_TARGETS := $(addprefix sp-,sources root tests checks views holes $(GRADE_STAGES))

.PHONY: $(SP_TARGETS) sp-layout sp-judge sp-signoff

$(SP_TARGETS): sp-%:
	@$(MAKE) --no-print-directory grade-$* $(SP_GRADE)

# Sign-off freezes the partition against the released partition and the top
# against release 1.4's routed top, so both are built first (make signoff,
# make grade-signoff and make lp-signoff). The layout ends with the spare report
# and the mapping of release 1.6's change onto the spares, so that release 1.6's
# layout starts only on spares that hold the change.
sp-layout:
	@for file in build/gdr_chain/final.def build/gdr_top_100_lp/final.def; do \
	  test -f $$file || { echo "no $$file: build releases 1.2 and 1.4 first (make lp-signoff)"; exit 1; }; \
	done
	$(MAKE) --no-print-directory sp-partition
	$(MAKE) --no-print-directory grade-synth grade-place grade-cts grade-route $(SP_GRADE)
	-signoff run signoff/$(SP_TOP).toml -j $(THREADS) --only timing --out build/signoff_$(SP_TOP)_layout
	$(MAKE) --no-print-directory grade-eco grade-mask-move grade-gds grade-holes $(SP_GRADE)
	$(MAKE) --no-print-directory sp-spares mo-map

sp-judge:
	@failed=""; \
	signoff run signoff/$(SP_CHAIN).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(SP_CHAIN) \
	  || failed="$$failed $(SP_CHAIN)"; \
	signoff run signoff/$(SP_TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(SP_TOP) \
	  || failed="$$failed $(SP_TOP)"; \
	$(MAKE) --no-print-directory sp-tests || failed="$$failed sp-tests"; \
	$(MAKE) --no-print-directory sp-checks || failed="$$failed sp-checks"; \
	if [ -n "$$failed" ]; then echo "release 1.5 sign-off failed:$$failed"; exit 1; fi; \
	echo "release 1.5 sign-off passed"

sp-signoff:
	$(MAKE) --no-print-directory sp-layout
	$(MAKE) --no-print-directory sp-judge

# The top's ECO round, GDS and holes on its timing run's parasitics
.PHONY: sp-finish
sp-finish:
	@$(MAKE) --no-print-directory grade-eco grade-mask-move grade-gds grade-holes $(SP_GRADE)

# Spare report of both levels: every register within 150 um of a cluster, and
# the spares near the top's counters and registers
.PHONY: sp-spares
sp-spares:
	@$(MAKE) --no-print-directory spare-report SPARE_LEVEL=gdr_chain SPARE_DEF=$(SP_CHAIN_BUILD)/final.def \
	  SPARE_NEAR= SPARE_OUT=build/$(SP_TOP)/reports/spares_gdr_chain.txt
	@$(MAKE) --no-print-directory spare-report SPARE_LEVEL=gdr_top SPARE_DEF=build/$(SP_TOP)/final.def \
	  SPARE_OUT=build/$(SP_TOP)/reports/spares_gdr_top.txt

