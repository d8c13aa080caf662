# Saturating counters: the ECO on the released top's routed database

SATURATE_BUILD := build/gdr_top_saturate
SATURATE_LOGS := $(SATURATE_BUILD)/logs
SATURATE_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: saturate-synth saturate-layout saturate-gds saturate

# The patched RTL, synthesized as the released top was, for equivalence only
saturate-synth: $(SATURATE_BUILD)/synth.v

$(SATURATE_BUILD)/synth.v: $(ECO_SRC)/applied.txt $(TOP_SDC) $(TOP_CHAIN_DONE) tools/synth.tcl tools/tools.mk
	@mkdir -p $(SATURATE_LOGS)
	@echo "== gdr_top saturate synthesis"
	@rm -rf $(SATURATE_BUILD)/synth_stages
	@SYNTH_TOP=$(TOP_NAME) SYNTH_SOURCES="$(SATURATE_RTL)" \
	SYNTH_LIBS="$(SLOW_LIB) $(SRAM_TYPICAL_LIB) $(TOP_CHAIN_SLOW_LIB)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_SDC=$(TOP_SDC_FUNC) SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(SATURATE_BUILD)/synth_stages SYNTH_REPORT=$(SATURATE_BUILD)/synth.rpt \
	THREADS=$(THREADS) $(SYNTH) > $(SATURATE_LOGS)/synth.log 2>&1 || { tail -n 20 $(SATURATE_LOGS)/synth.log; exit 1; }
	@tail -n 3 $(SATURATE_LOGS)/synth.log

# Gates added on the routed top, routed incrementally and filled
saturate-layout: $(SATURATE_BUILD)/final.odb

$(SATURATE_BUILD)/final.odb $(SATURATE_BUILD)/final.def &: $(TOP_BUILD)/final.odb $(TOP_FLOW)/saturate.tcl $(TOP_FLOW)/eco_fill.tcl \
    $(TOP_SETUP)
	@mkdir -p $(SATURATE_LOGS)
	@echo "== gdr_top saturate layout"
	@start=$$(date +%s); \
	$(PNR) -log $(SATURATE_LOGS)/layout.log $(TOP_FLOW)/saturate.tcl > /dev/null \
	  || { tail -n 40 $(SATURATE_LOGS)/layout.log; echo "gdr_top saturate layout failed"; exit 1; }; \
	grep "^saturate:" $(SATURATE_LOGS)/layout.log; \
	echo "gdr_top saturate layout took $$(( $$(date +%s) - start )) s"

saturate-gds: $(SATURATE_BUILD)/final.gds

$(SATURATE_BUILD)/final.gds: $(SATURATE_BUILD)/final.def $(CHAIN_BUILD)/final.gds scripts/stream_gds.py
	@echo "== gdr_top saturate gds"
	@klayout -zz -r scripts/stream_gds.py -rd def=$< -rd lyt=$(LAYER_MAP_LYT) \
	  -rd lefs="$(TOP_GDS_LEFS)" -rd cell_gds="$(TOP_GDS_CELLS)" -rd out=$@ \
	  > $(SATURATE_LOGS)/gds.log 2>&1 || { tail -n 20 $(SATURATE_LOGS)/gds.log; rm -f $@; exit 1; }
	@grep "^stream_gds" $(SATURATE_LOGS)/gds.log

saturate: saturate-synth saturate-gds

# The ECO's views, written by the top's own views script on a folder whose
# build/gdr_top is the ECO's build, one session for each corner
SATURATE_ROOT := $(ECO_BUILD)/root
SATURATE_VIEWS := $(SATURATE_BUILD)/views

.PHONY: saturate-root saturate-views

saturate-root:
	@rm -rf $(SATURATE_ROOT)
	@mkdir -p $(SATURATE_ROOT)/build
	@ln -sfn $(CURDIR)/constraints $(SATURATE_ROOT)/constraints
	@ln -sfn $(CURDIR)/$(CHAIN_BUILD) $(SATURATE_ROOT)/build/gdr_chain
	@ln -sfn $(CURDIR)/$(SATURATE_BUILD) $(SATURATE_ROOT)/build/gdr_top

saturate-views: $(SATURATE_VIEWS)/views.done

$(SATURATE_VIEWS)/views.done: $(SATURATE_BUILD)/final.odb $(TOP_FLOW)/views.tcl $(TOP_SETUP) $(TOP_SDC)
	@$(MAKE) --no-print-directory saturate-root
	@mkdir -p $(SATURATE_LOGS) $(SATURATE_VIEWS)
	@rm -f $@
	@for corner in $(TOP_CORNERS); do \
	  echo "== gdr_top saturate views, $$corner"; \
	  FLOW_ROOT=$(CURDIR)/$(SATURATE_ROOT) VIEW_CORNER=$$corner $(PNR) -log $(SATURATE_LOGS)/views_$$corner.log \
	    $(TOP_FLOW)/views.tcl > /dev/null \
	    || { tail -n 40 $(SATURATE_LOGS)/views_$$corner.log; echo "gdr_top saturate views failed at $$corner"; exit 1; }; \
	done
	@touch $@
