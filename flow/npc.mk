# NPC edge cells

NPC_BUILD := build/npc
NPC_TESTS := $(NPC_BUILD)/tests
NPC_PYTHON := $(or $(PYTHON_EXE),python3)
NPC_CELLS_TCL := flow/lib/npc_cells.tcl
NPC_KIT_ARGS := --gds $(KIT_DIR)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  --lef $(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef --lef $(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef \
  --tech-lef $(TECH_LEF) --deck $(PDK_ROOT)/sky130A/libs.tech/klayout/drc/sky130A_mr.drc
NPC_TEST_ARGS := --gds $(NPC_TESTS)/npc_edge_cells.gds --lef tests/cases/npc_edge_cells.lef \
  --tech-lef $(TECH_LEF) --deck $(PDK_ROOT)/sky130A/libs.tech/klayout/drc/sky130A_mr.drc

NPC_NEVER_PLACED := $(foreach pattern,$(DONT_USE_CELLS),'$(pattern)')

# Pairs that broke npc.2 in the top's GDS
NPC_KNOWN_PAIRS := sky130_fd_sc_hd__o21ai_0,sky130_fd_sc_hd__and2_0 \
  sky130_fd_sc_hd__conb_1,sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__conb_1,sky130_fd_sc_hd__and3_1

# The placed design that npc-abutments reads
NPC_DEF ?= build/gdr_top/final.def

.PHONY: npc-cells npc-abutments test-npc-cells

# Masters that placement pads, from the kit's cells
npc-cells:
	@mkdir -p $(NPC_BUILD)
	@echo "== npc edge cells"
	$(NPC_PYTHON) scripts/npc_cells.py $(NPC_KIT_ARGS) --exclude $(NPC_NEVER_PLACED) \
	  $(addprefix --known ,$(NPC_KNOWN_PAIRS)) --tcl $(NPC_CELLS_TCL) --report $(NPC_BUILD)/npc_cells.txt

# Abutments of a placed design against the list
npc-abutments:
	@mkdir -p $(NPC_BUILD)
	@echo "== npc abutments in $(NPC_DEF)"
	$(NPC_PYTHON) scripts/npc_cells.py $(NPC_KIT_ARGS) --exclude $(NPC_NEVER_PLACED) \
	  --padded-tcl $(NPC_CELLS_TCL) --def $(NPC_DEF) --report $(NPC_BUILD)/abutments.txt

# Bad inputs: $(call npc_expect_failure,NAME,COMMAND,EXPECTED)
define npc_expect_failure
	@if $(2) > $(NPC_TESTS)/$(1).log 2>&1; then \
	  echo "FAIL $(1): the check passed on a bad input"; exit 1; \
	elif grep -Eq "$(3)" $(NPC_TESTS)/$(1).log; then \
	  echo "ok   $(1): $$(grep -Em1 "$(3)" $(NPC_TESTS)/$(1).log | cut -c1-110)"; \
	else \
	  echo "FAIL $(1): failed, but not on '$(3)' (see $(NPC_TESTS)/$(1).log)"; exit 1; \
	fi
endef

# A library whose edge cell leaves a 0.14 um notch beside a copy of itself, and a
# placement in which two of them abut
test-npc-cells: tests/cases/npc_edge_cells.py tests/cases/npc_edge_cells.lef
	@rm -rf $(NPC_TESTS); mkdir -p $(NPC_TESTS)
	@$(NPC_PYTHON) tests/cases/npc_edge_cells.py $(NPC_TESTS)
	$(call npc_expect_failure,unpadded_edge_cell,$(NPC_PYTHON) scripts/npc_cells.py $(NPC_TEST_ARGS) --padded,^FAIL unpadded pair npc_case__edge_4)
	@$(NPC_PYTHON) scripts/npc_cells.py $(NPC_TEST_ARGS) --tcl $(NPC_TESTS)/npc_cells.tcl > $(NPC_TESTS)/list.log 2>&1 \
	  || { cat $(NPC_TESTS)/list.log; echo "FAIL edge_cell_list: the list was not written"; exit 1; }
	@if [ "$$(sed -n 's/^  //p' $(NPC_TESTS)/npc_cells.tcl)" = npc_case__edge_4 ]; then \
	  echo "ok   edge_cell_list: the list holds npc_case__edge_4 alone"; \
	else echo "FAIL edge_cell_list: the list is not npc_case__edge_4 alone (see $(NPC_TESTS)/npc_cells.tcl)"; exit 1; fi
	$(call npc_expect_failure,abutting_edge_cells,$(NPC_PYTHON) scripts/npc_cells.py $(NPC_TEST_ARGS) \
	  --padded-tcl $(NPC_TESTS)/npc_cells.tcl --def $(NPC_TESTS)/npc_edge_cells.def,^FAIL abutment notch_left)
