# gdr_chain settings for make

CHAIN_TOP := gdr_chain
CHAIN_RTL := rtl/gdr_pkg.sv rtl/gdr_clock_gate.sv rtl/gdr_chain_stage.sv rtl/gdr_chain.sv
CHAIN_SDC_FUNC := constraints/gdr_chain_func.sdc
CHAIN_SDC_SHIFT := constraints/gdr_chain_shift.sdc
CHAIN_SDC_CAPTURE := constraints/gdr_chain_capture.sdc

CHAIN_BUILD := build/gdr_chain
CHAIN_LOGS := $(CHAIN_BUILD)/logs
CHAIN_REPORTS := $(CHAIN_BUILD)/reports
CHAIN_FLOW := flow/gdr_chain
CHAIN_KEEP_MODULES := gdr_chain_stage
