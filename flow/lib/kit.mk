# Kit paths for make

PDK_ROOT ?= /opt/pdk
KIT_DIR := $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB_DIR := $(KIT_DIR)/sky130_fd_sc_hd/lib
TECH_LEF := $(KIT_DIR)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

SLOW_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
TYPICAL_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
FAST_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

SRAM_NAME ?= sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_TYPICAL_LIB := $(KIT_DIR)/sky130_sram_macros/lib/$(SRAM_NAME)_TT_1p8V_25C.lib

DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
