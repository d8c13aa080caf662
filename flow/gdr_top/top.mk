# gdr_top settings and targets for make

TOP_NAME := gdr_top
TOP_FLOW := flow/gdr_top
TOP_BUILD := build/gdr_top
TOP_LOGS := $(TOP_BUILD)/logs
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_SDC_FUNC := constraints/gdr_top_func.sdc
TOP_SDC_SHIFT := constraints/gdr_top_shift.sdc
TOP_SDC := $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) constraints/gdr_top_common.sdc

# The partition is not synthesized at the top. Its Liberty view stands in
# for it, or the stand-in from the planned outline until it has been placed.
TOP_RTL := rtl/gdr_pkg.sv rtl/gdr_clock_gate.sv rtl/gdr_sync.sv rtl/gdr_event_ram.sv \
  rtl/gdr_sector_input.sv rtl/gdr_event_buffer.sv rtl/gdr_replay.sv rtl/gdr_drain_fifo.sv \
  rtl/gdr_sector.sv rtl/gdr_merger.sv rtl/gdr_counters.sv rtl/gdr_registers.sv \
  rtl/gdr_clock_reset.sv rtl/gdr_top.sv

TOP_CHAIN_VIEWS := build/gdr_chain/views
TOP_STANDIN := $(TOP_BUILD)/standin
TOP_CHAIN_SLOW_LIB := $(firstword $(wildcard $(TOP_CHAIN_VIEWS)/gdr_chain_ss_100C_1v60.lib) $(TOP_STANDIN)/gdr_chain.lib)
TOP_SETUP := $(TOP_FLOW)/setup.tcl flow/lib/setup.tcl flow/lib/stage.tcl

.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-picture top-views top-check-floorplan top-early top-clean

# Run one layout stage of the top: $(call top_stage,NAME)
define top_stage
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@echo "== gdr_top $(1)"
	@start=$$(date +%s); \
	$(PNR) -log $(TOP_LOGS)/$(1).log $(TOP_FLOW)/$(1).tcl > /dev/null \
	  || { tail -n 40 $(TOP_LOGS)/$(1).log; echo "gdr_top $(1) failed"; exit 1; }; \
	echo "gdr_top $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(TOP_LOGS)/runtimes.txt
endef

# partition stand-in
$(TOP_STANDIN)/gdr_chain.lef $(TOP_STANDIN)/gdr_chain.lib &: scripts/chain_standin.py
	python3 scripts/chain_standin.py --lef $(TOP_STANDIN)/gdr_chain.lef --lib $(TOP_STANDIN)/gdr_chain.lib

# pin order
doc/pin_order.csv: scripts/pin_order.py
	python3 scripts/pin_order.py --output $@

# synthesis
top-synth: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_SDC) $(TOP_CHAIN_SLOW_LIB) tools/synth.tcl tools/tools.mk
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@echo "== gdr_top synthesis"
	@rm -rf $(TOP_BUILD)/synth_stages
	@start=$$(date +%s); \
	SYNTH_TOP=$(TOP_NAME) SYNTH_SOURCES="$(TOP_RTL)" \
	SYNTH_LIBS="$(SLOW_LIB) $(SRAM_TYPICAL_LIB) $(TOP_CHAIN_SLOW_LIB)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_SDC=$(TOP_SDC_FUNC) SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(TOP_BUILD)/synth_stages SYNTH_REPORT=$(TOP_REPORTS)/synth.rpt \
	THREADS=$(THREADS) $(SYNTH) 2>&1 | tee $(TOP_LOGS)/synth.log | tail -n 5; \
	echo "gdr_top synthesis took $$(( $$(date +%s) - start )) s" | tee -a $(TOP_LOGS)/runtimes.txt

# layout stages, each from the database of the one before
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-scan: $(TOP_BUILD)/scan.odb
top-place: $(TOP_BUILD)/place.odb

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v doc/pin_order.csv $(TOP_FLOW)/floorplan.tcl $(TOP_SETUP) \
  $(TOP_SDC) $(TOP_STANDIN)/gdr_chain.lef $(wildcard $(TOP_CHAIN_VIEWS)/gdr_chain.lef)
	$(call top_stage,floorplan)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_SETUP)
	$(call top_stage,pdn)

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/pdn.odb $(TOP_FLOW)/scan.tcl $(TOP_SETUP)
	$(call top_stage,scan)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/scan.odb $(TOP_FLOW)/place.tcl $(TOP_SETUP) $(TOP_SDC)
	$(call top_stage,place)

# placement picture
TOP_PICTURE_LEFS = $(TECH_LEF) $(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef $(KIT_DIR)/sky130_sram_macros/lef/$(SRAM_NAME).lef \
  $(firstword $(wildcard $(TOP_CHAIN_VIEWS)/gdr_chain.lef) $(TOP_STANDIN)/gdr_chain.lef)

top-picture: $(TOP_BUILD)/place.png

$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb scripts/layout_picture.tcl
	PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$(TOP_BUILD)/place.def PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit scripts/layout_picture.tcl \
	  > $(TOP_LOGS)/picture.log 2>&1 || { tail -n 20 $(TOP_LOGS)/picture.log; exit 1; }

# floorplan and scan targets of the placed top
top-check-floorplan: $(TOP_BUILD)/place.odb
	python3 scripts/check_floorplan.py --level gdr_top | tee $(TOP_LOGS)/check_floorplan.log

# constraints and taps of the placed top
top-early: $(TOP_BUILD)/place.odb
	signoff run signoff/gdr_top.toml -j $(THREADS) --early $(TOP_BUILD)/place.def 2>&1 | tee $(TOP_LOGS)/early.log

# Partition views from its placed database, one session for each corner.
# Once the partition is routed, its own flow writes the views from the routed database.
TOP_CHAIN_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

top-views: $(TOP_CHAIN_VIEWS)/gdr_chain.lef

$(TOP_CHAIN_VIEWS)/gdr_chain.lef: build/gdr_chain/place.odb $(TOP_FLOW)/chain_views.tcl constraints/gdr_chain_func.sdc
	@mkdir -p $(TOP_LOGS)
	@if [ -f build/gdr_chain/final.odb ]; then \
	  echo "== gdr_chain is routed, so its views come from its own flow"; exit 0; \
	fi; \
	for corner in $(TOP_CHAIN_CORNERS); do \
	  echo "== gdr_chain views, $$corner"; \
	  CORNER=$$corner $(PNR) -log $(TOP_LOGS)/chain_views_$$corner.log $(TOP_FLOW)/chain_views.tcl > /dev/null \
	    || { tail -n 40 $(TOP_LOGS)/chain_views_$$corner.log; echo "gdr_chain views failed"; exit 1; }; \
	done

top-clean:
	rm -rf $(TOP_BUILD)
