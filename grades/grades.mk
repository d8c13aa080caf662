# 100 MHz grade: release 1.2's design with the grade's patches, at a 10 ns core clock

# The grade's sources are release 1.2's (the saturating-counter patches) with
# the grade's patches on top, made by the ECO's rules into a folder of the grade.
# Its top is built by the top's own stages on a folder whose build/gdr_top is
# the grade's build and whose build/gdr_chain is the released partition, which
# signs off at 10 ns as built.
GRADE := 100
GRADE_PERIOD_NS := 10.0
GRADE_DIR := grades/$(GRADE)
GRADE_BUILD := build/grade$(GRADE)
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_ROOT := $(GRADE_BUILD)/root
GRADE_TOP := gdr_top_$(GRADE)
GRADE_TOP_BUILD := build/$(GRADE_TOP)
GRADE_PATCHES := $(sort $(wildcard eco/saturate/*.patch)) $(sort $(wildcard $(GRADE_DIR)/*.patch))
GRADE_TOP_RTL := $(addprefix $(GRADE_SRC)/,$(patsubst rtl/gdr_merger.sv,rtl/gdr_output_stage.sv rtl/gdr_merger.sv,$(TOP_RTL)))
GRADE_SIGNOFF_LAYOUT := build/signoff_$(GRADE_TOP)_layout
GRADE_CHECKS := build/checks_$(GRADE)
GRADE_DOC_SUFFIX := _$(GRADE)
GRADE_DOC_TITLE := , $(GRADE) MHz grade
# The partition that the checks and the hand-off read: its sign-off name and its build folder
GRADE_CHECK_CHAIN := gdr_chain_$(GRADE)
GRADE_CHAIN_BUILD := gdr_chain
# The synthesized netlist that the top's layout was built from (an ECO's top
# names the top that it starts from)
GRADE_CHECK_SYNTH = $(GRADE_TOP_BUILD)/synth.v
# Settings that a later release of the grade adds to the flow's own
GRADE_FLOW_ENV :=
include grades/formal.mk
include grades/tests.mk
include grades/fill.mk

GRADE_ECO := ECO_BUILD=$(GRADE_BUILD) ECO_PATCHES="$(GRADE_PATCHES)" \
  ECO_DESIGN_FLAGS="--period $(GRADE_PERIOD_NS)" ECO_PERIOD=+period_ns=$(GRADE_PERIOD_NS)
GRADE_ENV := FLOW_ROOT=$(CURDIR)/$(GRADE_ROOT) CORE_PERIOD_NS=$(GRADE_PERIOD_NS) $(GRADE_FLOW_ENV)
# The top's stages never rebuild the partition, which make signoff builds and
# finishes with its ECO round.
GRADE_MAKE = $(GRADE_ENV) $(MAKE) --no-print-directory -o $(TOP_CHAIN_DONE) -o $(CHAIN_BUILD)/final.gds \
  TOP_BUILD=$(GRADE_TOP_BUILD) TOP_RTL="$(GRADE_TOP_RTL)" \
  TOP_SIGNOFF_LAYOUT=$(GRADE_SIGNOFF_LAYOUT) TOP_PICTURE_NAME=$(GRADE_TOP)

GRADE_STAGES := synth floorplan pdn scan place cts route eco gds final-picture picture check-floorplan

.PHONY: grade-sources grade-root grade-tests grade-checks grade-views grade-partition grade-layout grade-judge grade-signoff grade-mask-outputs grade-mask-move grade-holes grade-handoff \
        $(addprefix grade-,$(GRADE_STAGES))

# Patched sources and design files
grade-sources:
	@$(MAKE) --no-print-directory eco-sources $(GRADE_ECO)

# The folder that the top's stages run on
grade-root:
	@for file in $(TOP_CHAIN_DONE) $(CHAIN_BUILD)/final.gds; do \
	  test -f $$file || { echo "no $$file: build the released partition first (make grade-partition)"; exit 1; }; \
	done
	@mkdir -p $(GRADE_ROOT)/build $(GRADE_TOP_BUILD)
	@ln -sfn $(CURDIR)/constraints $(GRADE_ROOT)/constraints
	@ln -sfn $(CURDIR)/doc $(GRADE_ROOT)/doc
	@ln -sfn $(CURDIR)/$(CHAIN_BUILD) $(GRADE_ROOT)/build/gdr_chain
	@ln -sfn $(CURDIR)/$(GRADE_TOP_BUILD) $(GRADE_ROOT)/build/gdr_top

# Each stage of the top, run by the top's own rule on the grade's folders
$(addprefix grade-,$(GRADE_STAGES)): grade-sources grade-root
	@$(GRADE_MAKE) top-$(patsubst grade-%,%,$@)

# The ECO's tests on the grade's sources: the model, the released bench in both
# simulators and the saturation bench. The saturation proof reads the grade's
# counters in a task of its own, beside the grade's own tests.
GRADE_ECO_TESTS := eco-model eco-model-bad eco-bench eco-bench-saturate-bad eco-formal-bad
GRADE_OWN_TESTS := grade-formal-counters grade-formal grade-formal-bad grade-bench-output-stage \
  grade-bench-output-stage-bad grade-bench-fill grade-bench-fill-released grade-bench-fill-bad

grade-tests: grade-sources
	@failed=0; \
	for target in $(GRADE_ECO_TESTS); do $(MAKE) -s $$target $(GRADE_ECO) || failed=$$((failed + 1)); done; \
	for target in $(GRADE_OWN_TESTS); do $(MAKE) -s $$target || failed=$$((failed + 1)); done; \
	echo "grade tests: $$failed of $(words $(GRADE_ECO_TESTS) $(GRADE_OWN_TESTS)) targets failed"; [ $$failed -eq 0 ]

# The project's checks on the grade's top, into a folder of their own
grade-checks:
	@$(GRADE_ENV) $(MAKE) --no-print-directory checks CHECK_TOP=$(GRADE_TOP) CHECK_CHAIN=$(GRADE_CHECK_CHAIN) \
	  CHECK_CHAIN_BUILD=$(GRADE_CHAIN_BUILD) CHECKS_BUILD=$(GRADE_CHECKS) CHECK_DOC_SUFFIX=$(GRADE_DOC_SUFFIX) \
	  CHECK_TOP_SYNTH=$(GRADE_CHECK_SYNTH) CHECK_DOC_TITLE="$(GRADE_DOC_TITLE)"

# Smaller delay cells on the register reset's output mask, after the ECO round
grade-mask-outputs: grade-root
	@echo "== $(GRADE_TOP) mask outputs"
	@$(GRADE_ENV) $(PNR) -log $(GRADE_TOP_BUILD)/logs/mask_outputs.log $(TOP_FLOW)/mask_outputs.tcl > /dev/null \
	  || { tail -n 40 $(GRADE_TOP_BUILD)/logs/mask_outputs.log; echo "$(GRADE_TOP) mask outputs failed"; exit 1; }
	@grep "^mask_outputs:" $(GRADE_TOP_BUILD)/logs/mask_outputs.log

# The ECO round's hold delay on the register reset's output mask moved to the
# mask gates' register-side inputs, off s_axi_aresetn's bound
grade-mask-move: grade-root
	@echo "== $(GRADE_TOP) mask move"
	@$(GRADE_ENV) $(PNR) -log $(GRADE_TOP_BUILD)/logs/mask_move.log $(TOP_FLOW)/mask_move.tcl > /dev/null \
	  || { tail -n 40 $(GRADE_TOP_BUILD)/logs/mask_move.log; echo "$(GRADE_TOP) mask move failed"; exit 1; }
	@grep "^mask_move:" $(GRADE_TOP_BUILD)/logs/mask_move.log

# Small holes in the routing, found in the GDS and filled with their net's
# metal in the database; the GDS is then written again
GRADE_HOLES := $(GRADE_TOP_BUILD)/reports/holes.txt

grade-holes: grade-root
	@echo "== $(GRADE_TOP) holes"
	@mkdir -p $(GRADE_TOP_BUILD)/reports
	@klayout -zz -r scripts/small_holes.py -rd gds=$(GRADE_TOP_BUILD)/final.gds -rd def=$(GRADE_TOP_BUILD)/final.def \
	  -rd out=$(GRADE_HOLES) > $(GRADE_TOP_BUILD)/logs/small_holes.log 2>&1 \
	  || { tail -n 5 $(GRADE_TOP_BUILD)/logs/small_holes.log; echo "$(GRADE_TOP) holes: the search failed"; exit 1; }
	@grep "^small_holes:" $(GRADE_TOP_BUILD)/logs/small_holes.log | tail -n 1
	@if [ -s $(GRADE_HOLES) ]; then \
	  $(GRADE_ENV) HOLES_FILE=$(GRADE_HOLES) $(PNR) -log $(GRADE_TOP_BUILD)/logs/holes.log $(TOP_FLOW)/holes.tcl > /dev/null \
	    || { tail -n 20 $(GRADE_TOP_BUILD)/logs/holes.log; echo "$(GRADE_TOP) holes failed"; exit 1; }; \
	  grep "^holes:" $(GRADE_TOP_BUILD)/logs/holes.log; \
	  $(MAKE) --no-print-directory grade-gds; \
	fi

# A grade's hand-off, packaged and checked as make handoff does release 1.2's:
# releases 1.6 and 1.8 (make mo-handoff and deep-r2-handoff)
grade-handoff:
	@$(GRADE_ENV) $(MAKE) --no-print-directory handoff HANDOFF_TOP=$(GRADE_TOP) HANDOFF_CHAIN_SIGNOFF=$(GRADE_CHECK_CHAIN) \
	  HANDOFF_CHAIN_BUILD=$(GRADE_CHAIN_BUILD)

# The grade's top views, one session for each corner
grade-views: grade-root
	@mkdir -p $(GRADE_TOP_BUILD)/views $(GRADE_TOP_BUILD)/logs
	@rm -f $(GRADE_TOP_BUILD)/views/views.done
	@for corner in $(TOP_CORNERS); do \
	  echo "== $(GRADE_TOP) views, $$corner"; \
	  $(GRADE_ENV) VIEW_CORNER=$$corner $(PNR) -log $(GRADE_TOP_BUILD)/logs/views_$$corner.log \
	    $(TOP_FLOW)/views.tcl > /dev/null \
	    || { tail -n 40 $(GRADE_TOP_BUILD)/logs/views_$$corner.log; echo "$(GRADE_TOP) views failed at $$corner"; exit 1; }; \
	done
	@touch $(GRADE_TOP_BUILD)/views/views.done

# The released partition as make signoff builds it, unless it is built and up to date
# The timing run before the ECO round only gives it parasitics, so its verdict does not stop make.
grade-partition:
	@if $(MAKE) -q $(TOP_CHAIN_DONE) $(CHAIN_BUILD)/final.gds 2> /dev/null; then \
	  echo "grade $(GRADE): the released partition is up to date"; \
	else \
	  $(MAKE) --no-print-directory $(SIGNOFF_CHAIN_TARGETS) \
	  && { signoff run signoff/gdr_chain.toml -j $(THREADS) --only timing --out $(CHAIN_SIGNOFF_LAYOUT) || true; } \
	  && $(MAKE) --no-print-directory $(SIGNOFF_CHAIN_FINISH); \
	fi

# The grade from its sources to sign-off, on the released partition
GRADE_FINISH := grade-eco grade-mask-outputs grade-gds grade-holes
# The partition's configuration, signed off with the grade; a later release
# of the grade on the same partition leaves it out
GRADE_CHAIN_SIGNOFF := gdr_chain_$(GRADE)

# The top's layout, with a timing run for its ECO round's parasitics
grade-layout: grade-partition
	$(MAKE) --no-print-directory grade-synth grade-place grade-cts grade-route
	-signoff run signoff/$(GRADE_TOP).toml -j $(THREADS) --only timing --out $(GRADE_SIGNOFF_LAYOUT)
	$(MAKE) --no-print-directory $(GRADE_FINISH)

# Sign-off of the partition where the grade signs it off and of the top, the tests and the checks
grade-judge:
	@failed=""; \
	if [ -n "$(GRADE_CHAIN_SIGNOFF)" ]; then \
	  signoff run signoff/$(GRADE_CHAIN_SIGNOFF).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(GRADE_CHAIN_SIGNOFF) \
	    || failed="$$failed $(GRADE_CHAIN_SIGNOFF)"; \
	fi; \
	signoff run signoff/$(GRADE_TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(GRADE_TOP) \
	  || failed="$$failed $(GRADE_TOP)"; \
	$(MAKE) --no-print-directory grade-tests || failed="$$failed grade-tests"; \
	$(MAKE) --no-print-directory grade-checks || failed="$$failed grade-checks"; \
	if [ -n "$$failed" ]; then echo "grade $(GRADE) sign-off failed:$$failed"; exit 1; fi; \
	echo "grade $(GRADE) sign-off passed"

grade-signoff:
	$(MAKE) --no-print-directory grade-layout
	$(MAKE) --no-print-directory grade-judge
