# Hand-off views of both levels

HANDOFF := build/handoff
TOP_VIEWS := $(TOP_BUILD)/views

.PHONY: top-views-handoff handoff

# Top views, one session for each corner
top-views-handoff: $(TOP_VIEWS)/views.done

$(TOP_VIEWS)/views.done: $(TOP_BUILD)/final.odb $(TOP_FLOW)/views.tcl $(TOP_SETUP) $(TOP_SDC)
	@mkdir -p $(TOP_LOGS) $(TOP_VIEWS)
	@rm -f $@
	@for corner in $(TOP_CORNERS); do \
	  echo "== gdr_top views, $$corner"; \
	  VIEW_CORNER=$$corner $(PNR) -log $(TOP_LOGS)/views_$$corner.log $(TOP_FLOW)/views.tcl > /dev/null \
	    || { tail -n 40 $(TOP_LOGS)/views_$$corner.log; echo "gdr_top views failed at $$corner"; exit 1; }; \
	done
	@touch $@

# Collect GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, and the pin order
handoff: chain-views chain-gds top-gds top-views-handoff
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc
	cp $(TOP_BUILD)/final.gds $(HANDOFF)/gds/gdr_top.gds
	cp $(CHAIN_BUILD)/final.gds $(HANDOFF)/gds/gdr_chain.gds
	cp $(TOP_VIEWS)/gdr_top.lef $(CHAIN_VIEWS)/gdr_chain.lef $(HANDOFF)/lef/
	cp $(TOP_VIEWS)/gdr_top_*.lib $(CHAIN_VIEWS)/gdr_chain_*.lib $(HANDOFF)/lib/
	cp $(TOP_VIEWS)/gdr_top.v $(CHAIN_VIEWS)/gdr_chain.v $(HANDOFF)/netlist/
	cp $(TOP_VIEWS)/gdr_top_*.spef $(CHAIN_VIEWS)/gdr_chain_*.spef $(HANDOFF)/spef/
	cp constraints/gdr_top_*.sdc constraints/gdr_chain_*.sdc $(HANDOFF)/sdc/
	cp doc/pin_order.csv $(HANDOFF)/
	@echo "handoff: $$(find $(HANDOFF) -type f | wc -l) files in $(HANDOFF)"
