# gdr_top settings and targets for make

TOP_NAME := gdr_top
TOP_FLOW := flow/gdr_top
TOP_BUILD := build/gdr_top
TOP_LOGS := $(TOP_BUILD)/logs
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_SDC_FUNC := constraints/gdr_top_func.sdc
TOP_SDC_SHIFT := constraints/gdr_top_shift.sdc
TOP_SDC_CAPTURE := constraints/gdr_top_capture.sdc
TOP_SDC := $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_SDC_CAPTURE) constraints/gdr_top_common.sdc

# The partition is not synthesized at the top. Its routed views stand in for it.
TOP_RTL := rtl/gdr_pkg.sv rtl/gdr_clock_gate.sv rtl/gdr_sync.sv rtl/gdr_event_ram.sv \
  rtl/gdr_sector_input.sv rtl/gdr_event_buffer.sv rtl/gdr_replay.sv rtl/gdr_drain_fifo.sv \
  rtl/gdr_sector.sv rtl/gdr_merger.sv rtl/gdr_counters.sv rtl/gdr_registers.sv \
  rtl/gdr_clock_reset.sv rtl/gdr_top.sv

TOP_CHAIN_VIEWS := $(CHAIN_BUILD)/views
TOP_CHAIN_DONE := $(TOP_CHAIN_VIEWS)/views.done
TOP_CHAIN_SLOW_LIB := $(TOP_CHAIN_VIEWS)/gdr_chain_ss_100C_1v60.lib
TOP_SETUP := $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/ports.tcl $(TOP_FLOW)/restitch.tcl flow/lib/setup.tcl flow/lib/stage.tcl \
  flow/lib/clock.tcl
# Modules whose cells keep their instance path through synthesis
TOP_KEEP_MODULES := none

.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-picture top-check-floorplan top-early top-clean \
        top-cts top-route top-eco top-gds top-final-picture

# Run one layout stage of the top: $(call top_stage,NAME)
define top_stage
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@echo "== gdr_top $(1)"
	@start=$$(date +%s); \
	$(PNR) -log $(TOP_LOGS)/$(1).log $(TOP_FLOW)/$(1).tcl > /dev/null \
	  || { tail -n 40 $(TOP_LOGS)/$(1).log; echo "gdr_top $(1) failed"; exit 1; }; \
	echo "gdr_top $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(TOP_LOGS)/runtimes.txt
endef

# pin order
doc/pin_order.csv: scripts/pin_order.py
	python3 scripts/pin_order.py --output $@

# synthesis
top-synth: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_SDC) $(TOP_CHAIN_DONE) tools/synth.tcl tools/tools.mk
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@echo "== gdr_top synthesis"
	@rm -rf $(TOP_BUILD)/synth_stages
	@start=$$(date +%s); \
	SYNTH_TOP=$(TOP_NAME) SYNTH_SOURCES="$(TOP_RTL)" \
	SYNTH_LIBS="$(SLOW_LIB) $(SRAM_TYPICAL_LIB) $(TOP_CHAIN_SLOW_LIB)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_SDC=$(TOP_SDC_FUNC) SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(TOP_BUILD)/synth_stages SYNTH_REPORT=$(TOP_REPORTS)/synth.rpt \
	SYNTH_KEEP_MODULES="$(TOP_KEEP_MODULES)" THREADS=$(THREADS) $(SYNTH) 2>&1 | tee $(TOP_LOGS)/synth.log | tail -n 5 \
	  || { echo "gdr_top synthesis failed"; exit 1; }; \
	echo "gdr_top synthesis took $$(( $$(date +%s) - start )) s" | tee -a $(TOP_LOGS)/runtimes.txt

# layout stages, each from the database of the one before
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-scan: $(TOP_BUILD)/scan.odb
top-place: $(TOP_BUILD)/place.odb

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v doc/pin_order.csv $(TOP_FLOW)/floorplan.tcl $(TOP_SETUP) \
  $(TOP_SDC) $(TOP_CHAIN_DONE)
	$(call top_stage,floorplan)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_SETUP)
	$(call top_stage,pdn)

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/pdn.odb $(TOP_FLOW)/scan.tcl $(TOP_SETUP)
	$(call top_stage,scan)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/scan.odb $(TOP_FLOW)/place.tcl $(TOP_SETUP) $(TOP_SDC)
	$(call top_stage,place)

# clock tree, with its arrivals by group at each corner
TOP_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Report the clock arrivals of a stage at each corner: $(call top_clock_report,STAGE)
define top_clock_report
	@for corner in $(TOP_CORNERS); do \
	  CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_STAGE=$(1) $(PNR) -log $(TOP_LOGS)/clock_$(1)_$$corner.log \
	    $(TOP_FLOW)/clock_report.tcl > /dev/null \
	    || { tail -n 20 $(TOP_LOGS)/clock_$(1)_$$corner.log; echo "gdr_top clock report failed at $$corner"; exit 1; }; \
	  grep -E "^(Clock arrivals|flat skew)" $(TOP_REPORTS)/clock_$(1)_$$corner.rpt; \
	done
endef

top-cts: $(TOP_BUILD)/cts.odb

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/place.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/clock_report.tcl \
  $(TOP_SETUP) $(TOP_SDC)
	$(call top_stage,cts)
	$(call top_clock_report,cts)

# routing, which also writes the final database that an ECO round may replace
top-route: $(TOP_BUILD)/route.odb

# The clock trim after detailed routing goes by extracted wires, and so runs
# in a session of its own from the routed database. The forwarded clock's share
# of it is planned at ff in a session of its own before.
$(TOP_BUILD)/route.odb $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def &: $(TOP_BUILD)/cts.odb $(TOP_FLOW)/route.tcl \
  $(TOP_FLOW)/forwarded.tcl $(TOP_FLOW)/trim.tcl $(TOP_FLOW)/clock.tcl $(TOP_SETUP)
	$(call top_stage,route)
	@grep -E "GRT-9010|GRT-9011|^worst|^tns|^route:" $(TOP_LOGS)/route.log
	$(call top_stage,trim)
	@grep -E "^trim:|DRT-9910|ANT-0002" $(TOP_LOGS)/trim.log | tail -n 3
	$(call top_stage,forwarded)
	@grep -E "^forwarded:" $(TOP_LOGS)/forwarded.log
	@if [ -s $(TOP_REPORTS)/forwarded_trim.txt ]; then \
	  cp $(TOP_LOGS)/trim.log $(TOP_LOGS)/trim_1.log; \
	  TRIM_PASS=2 $(PNR) -log $(TOP_LOGS)/trim.log $(TOP_FLOW)/trim.tcl > /dev/null \
	    || { tail -n 40 $(TOP_LOGS)/trim.log; echo "gdr_top trim of the forwarded clock failed"; exit 1; }; \
	  grep -E "^trim:|DRT-9910|ANT-0002" $(TOP_LOGS)/trim.log | tail -n 3; \
	fi

# ECO round on sign-off's parasitics. It mends what sign-off's timing would
# fail and then replaces final.odb and final.def, or leaves them as they are.
TOP_SIGNOFF_LAYOUT := build/signoff_top_layout
TOP_SPEF_DIR := $(TOP_SIGNOFF_LAYOUT)/parasitics

top-eco: $(TOP_BUILD)/final.odb $(TOP_FLOW)/eco.tcl $(TOP_SETUP)
	@for spef in $(TOP_SPEF_DIR)/ss_100C_1v60.spef $(TOP_SPEF_DIR)/ff_n40C_1v95.spef; do \
	  test -f $$spef || { echo "no $$spef: run the timing sign-off into $(TOP_SIGNOFF_LAYOUT) first"; exit 1; }; \
	  test $$spef -nt $(TOP_BUILD)/final.def || { echo "$$spef is older than the final DEF"; exit 1; }; \
	done
	@mkdir -p $(TOP_LOGS)
	@echo "== gdr_top eco"
	@start=$$(date +%s); \
	ECO_SPEF_DIR=$(TOP_SPEF_DIR) $(PNR) -log $(TOP_LOGS)/eco.log $(TOP_FLOW)/eco.tcl > /dev/null \
	  || { tail -n 40 $(TOP_LOGS)/eco.log; echo "gdr_top eco failed"; exit 1; }; \
	grep "^eco:" $(TOP_LOGS)/eco.log; \
	echo "gdr_top eco took $$(( $$(date +%s) - start )) s" | tee -a $(TOP_LOGS)/runtimes.txt

# GDS, with the kit's cells, the SRAM and the routed partition merged in. The
# partition's GDS already carries its pin shapes on the drawing datatype.
TOP_SRAM_GDS := $(KIT_DIR)/sky130_sram_macros/gds/$(SRAM_NAME).gds
TOP_GDS_LEFS = $(TECH_LEF) $(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef $(KIT_DIR)/sky130_sram_macros/lef/$(SRAM_NAME).lef \
  $(TOP_CHAIN_VIEWS)/gdr_chain.lef
TOP_GDS_CELLS = $(KIT_DIR)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(TOP_SRAM_GDS) $(CHAIN_BUILD)/final.gds

top-gds: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(CHAIN_BUILD)/final.gds scripts/stream_gds.py
	@mkdir -p $(TOP_LOGS)
	@echo "== gdr_top gds"
	@test -f $(LAYER_MAP_LYT) || { echo "no $(LAYER_MAP_LYT): set FLOW_HOME"; exit 1; }
	@start=$$(date +%s); \
	klayout -zz -r scripts/stream_gds.py -rd def=$< -rd lyt=$(LAYER_MAP_LYT) \
	  -rd lefs="$(TOP_GDS_LEFS)" -rd cell_gds="$(TOP_GDS_CELLS)" -rd out=$@ \
	  > $(TOP_LOGS)/gds.log 2>&1 || { tail -n 20 $(TOP_LOGS)/gds.log; rm -f $@; exit 1; }; \
	grep "^stream_gds" $(TOP_LOGS)/gds.log; \
	echo "gdr_top gds took $$(( $$(date +%s) - start )) s" | tee -a $(TOP_LOGS)/runtimes.txt

# pictures of the routed top, full size and small for the README
TOP_PICTURE_NAME := gdr_top

top-final-picture: $(TOP_BUILD)/pictures/final.png

$(TOP_BUILD)/pictures/final.png: $(TOP_BUILD)/final.def scripts/routed_picture.tcl scripts/png_palette.py
	@mkdir -p $(TOP_BUILD)/pictures $(TOP_LOGS) doc/images
	PICTURE_LEFS="$(TOP_GDS_LEFS)" PICTURE_DEF=$< \
	  PICTURE_PNGS="$@ 2000 $(TOP_BUILD)/pictures/small.png 480" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit scripts/routed_picture.tcl \
	  > $(TOP_LOGS)/final_picture.log 2>&1 || { tail -n 20 $(TOP_LOGS)/final_picture.log; exit 1; }
	klayout -zz -r scripts/png_palette.py -rd source=$(TOP_BUILD)/pictures/small.png \
	  -rd target=doc/images/$(TOP_PICTURE_NAME).png
	@test $$(stat -c %s doc/images/$(TOP_PICTURE_NAME).png) -lt 300000 \
	  || { echo "doc/images/$(TOP_PICTURE_NAME).png is over 300 kB"; exit 1; }

# placement picture
TOP_PICTURE_LEFS = $(TECH_LEF) $(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef $(KIT_DIR)/sky130_sram_macros/lef/$(SRAM_NAME).lef \
  $(TOP_CHAIN_VIEWS)/gdr_chain.lef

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

top-clean:
	rm -rf $(TOP_BUILD)
