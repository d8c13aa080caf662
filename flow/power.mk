# Standard-cell power by kind, and the block's idle power

POWER_BUILD := build/power
RUN ?= local

# The build that is measured, release 1.4 by default. Release 1.3's builds are named
# gdr_top_100 and checks_100, so for its rc-5 folders give
#   make power-kinds idle-power POWER_RELEASE=1.3 POWER_ROOT=FOLDER RUN=rc-5, with FOLDER the build of that run
POWER_RELEASE ?= 1.4
POWER_ROOT ?= build
POWER_TOP_NAME_1.3 := gdr_top_100
POWER_TOP_NAME_1.4 := gdr_top_100_lp
POWER_TOP_NAME ?= $(POWER_TOP_NAME_$(POWER_RELEASE))
POWER_CHECKS_NAME ?= $(subst gdr_top,checks,$(POWER_TOP_NAME))
POWER_TOP_BUILD ?= $(POWER_ROOT)/$(POWER_TOP_NAME)
POWER_CHAIN_BUILD ?= $(POWER_ROOT)/gdr_chain
POWER_TOP_SIGNOFF ?= $(POWER_ROOT)/signoff/$(POWER_TOP_NAME)
POWER_CHAIN_SIGNOFF ?= $(POWER_ROOT)/signoff/gdr_chain_100
POWER_CELLS ?= $(POWER_ROOT)/$(POWER_CHECKS_NAME)/cells
POWER_SDC ?= constraints/gdr_top_func.sdc
POWER_OUT ?= $(POWER_BUILD)/$(POWER_TOP_NAME)-$(RUN)
POWER_TESTS := $(POWER_OUT)/tests

.PHONY: power-trace power-kinds power-kinds-chain idle-power test-power-kinds test-power-kinds-chain \
        test-idle-power

# One router session: $(call power_session,NAME,LOG,SCRIPT,SETTINGS)
define power_session
	@mkdir -p $(dir $(2))
	@echo "== $(1)"
	@$(4) $(PNR) -log $(2) $(3) > /dev/null || { tail -n 20 $(2); echo "$(1) stopped"; exit 1; }
endef

# Power by kind
# The trace sessions give every buffer's driver and loads, and the script joins them with
# the cell sessions and with sign-off's power of each instance.
POWER_TRACE := $(POWER_OUT)/trace
POWER_KINDS_ARGS = --cells $(POWER_CELLS) \
  --synth gdr_top=$(POWER_TOP_BUILD)/synth.v --synth gdr_chain=$(POWER_CHAIN_BUILD)/synth.v \
  --signoff gdr_top=$(POWER_TOP_SIGNOFF) --signoff gdr_chain=$(POWER_CHAIN_SIGNOFF) \
  --trace gdr_top=$(POWER_TRACE)/gdr_top.tsv --trace gdr_chain=$(POWER_TRACE)/gdr_chain.tsv --run $(RUN)

power-trace:
	$(call power_session,trace of gdr_top,$(POWER_TRACE)/gdr_top.log,scripts/power_kinds.tcl,\
	  KINDS_DB=$(POWER_TOP_BUILD)/final.odb KINDS_OUT=$(POWER_TRACE)/gdr_top.tsv)
	$(call power_session,trace of gdr_chain,$(POWER_TRACE)/gdr_chain.log,scripts/power_kinds.tcl,\
	  KINDS_DB=$(POWER_CHAIN_BUILD)/final.odb KINDS_OUT=$(POWER_TRACE)/gdr_chain.tsv)

power-kinds: power-trace
	python3 scripts/power_kinds.py $(POWER_KINDS_ARGS) \
	  --report $(POWER_OUT)/power_kinds.txt --excerpt $(POWER_OUT)/power_kinds.rst

# Bad inputs: $(call power_failure,NAME,COMMAND,EXPECTED[,FOLDER])
define power_failure
	@mkdir -p $(or $(4),$(POWER_TESTS))
	@if $(2) > $(or $(4),$(POWER_TESTS))/$(1).log 2>&1; then \
	  echo "FAIL $(1): the check passed on a bad input"; exit 1; \
	elif grep -Eq "$(3)" $(or $(4),$(POWER_TESTS))/$(1).log; then \
	  echo "ok   $(1): $$(grep -Em1 "$(3)" $(or $(4),$(POWER_TESTS))/$(1).log | cut -c1-110)"; \
	else \
	  echo "FAIL $(1): failed, but not on '$(3)' (see $(or $(4),$(POWER_TESTS))/$(1).log)"; exit 1; \
	fi
endef

# A cell session with one buffer turned into a cell of no known function, and a missing
# power table
POWER_BAD_CELLS := $(POWER_TESTS)/unclassified_cell

test-power-kinds: power-trace tests/cases/power_unclassified_cell.sed
	@rm -rf $(POWER_BAD_CELLS); mkdir -p $(POWER_BAD_CELLS)
	@cp -r $(POWER_CELLS)/gdr_top $(POWER_CELLS)/gdr_chain $(POWER_BAD_CELLS)/
	@sed -f tests/cases/power_unclassified_cell.sed $(POWER_CELLS)/gdr_top/instances.tsv \
	  > $(POWER_BAD_CELLS)/gdr_top/instances.tsv
	@if cmp -s $(POWER_CELLS)/gdr_top/instances.tsv $(POWER_BAD_CELLS)/gdr_top/instances.tsv; then \
	  echo "FAIL unclassified_cell: the edit changed nothing"; exit 1; fi
	$(call power_failure,unclassified_cell,python3 scripts/power_kinds.py \
	  $(subst --cells $(POWER_CELLS),--cells $(POWER_BAD_CELLS),$(POWER_KINDS_ARGS)) \
	  --report $(POWER_TESTS)/unclassified_cell.txt \
	  --excerpt $(POWER_TESTS)/unclassified_cell.rst,^FAIL gdr_top: rebuffer[0-9]+ .* fits no kind)
	$(call power_failure,missing_power_table,python3 scripts/power_kinds.py \
	  $(subst gdr_chain=$(POWER_CHAIN_SIGNOFF),gdr_chain=$(POWER_TESTS)/no_signoff,$(POWER_KINDS_ARGS)) \
	  --report $(POWER_TESTS)/missing_power_table.txt \
	  --excerpt $(POWER_TESTS)/missing_power_table.rst,^FAIL gdr_chain: .*No such file.*instances.tsv)

# Partition power by kind and by register group
# The partition's own cell session gives every net's driver and loads, which place each
# cell in a register group. Give POWER_CHAIN_BUILD and POWER_CHAIN_SIGNOFF, or POWER_ROOT,
# to measure another build.
CHAIN_POWER_OUT ?= $(POWER_BUILD)/gdr_chain-$(RUN)
CHAIN_POWER_CELLS := $(CHAIN_POWER_OUT)/cells
CHAIN_POWER_TESTS := $(CHAIN_POWER_OUT)/tests

power-kinds-chain:
	$(call power_session,cells of gdr_chain,$(CHAIN_POWER_CELLS)/session.log,scripts/cell_kinds.tcl,\
	  CELLS_LEVEL=gdr_chain CELLS_DB=$(POWER_CHAIN_BUILD)/final.odb CELLS_OUT=$(CHAIN_POWER_CELLS))
	python3 scripts/power_chain.py --cells $(CHAIN_POWER_CELLS) --synth $(POWER_CHAIN_BUILD)/synth.v \
	  --signoff $(POWER_CHAIN_SIGNOFF) --run $(RUN) --report $(CHAIN_POWER_OUT)/power_chain.txt \
	  --excerpt $(CHAIN_POWER_OUT)/power_chain.rst

# A register renamed out of every group in the cell session and the power table, and a
# cell session without its nets
CHAIN_BAD_CELLS := $(CHAIN_POWER_TESTS)/unclaimed_register
CHAIN_BAD_SIGNOFF := $(CHAIN_POWER_TESTS)/unclaimed_register_signoff
CHAIN_NO_NETS := $(CHAIN_POWER_TESTS)/no_nets

test-power-kinds-chain: power-kinds-chain tests/cases/power_unclaimed_register.sed
	@rm -rf $(CHAIN_BAD_CELLS) $(CHAIN_BAD_SIGNOFF) $(CHAIN_NO_NETS)
	@mkdir -p $(CHAIN_BAD_CELLS) $(CHAIN_BAD_SIGNOFF)/power $(CHAIN_NO_NETS)
	@cp $(CHAIN_POWER_CELLS)/source.txt $(CHAIN_POWER_CELLS)/instances.tsv $(CHAIN_NO_NETS)/
	@cp $(CHAIN_POWER_CELLS)/source.txt $(CHAIN_BAD_CELLS)/
	@cp $(POWER_CHAIN_SIGNOFF)/report.json $(CHAIN_BAD_SIGNOFF)/
	@for pair in $(CHAIN_POWER_CELLS)/instances.tsv:$(CHAIN_BAD_CELLS)/instances.tsv \
	  $(CHAIN_POWER_CELLS)/nets.tsv:$(CHAIN_BAD_CELLS)/nets.tsv $(POWER_CHAIN_BUILD)/synth.v:$(CHAIN_BAD_CELLS)/synth.v \
	  $(POWER_CHAIN_SIGNOFF)/power/instances.tsv:$(CHAIN_BAD_SIGNOFF)/power/instances.tsv; do \
	  source=$${pair%%:*}; copy=$${pair#*:}; \
	  sed -f tests/cases/power_unclaimed_register.sed $$source > $$copy; \
	  if cmp -s $$source $$copy; then echo "FAIL unclaimed_register: the edit changed nothing in $$source"; exit 1; fi; \
	done
	$(call power_failure,unclaimed_register,python3 scripts/power_chain.py --cells $(CHAIN_BAD_CELLS) \
	  --synth $(CHAIN_BAD_CELLS)/synth.v --signoff $(CHAIN_BAD_SIGNOFF) --run $(RUN) \
	  --report $(CHAIN_POWER_TESTS)/unclaimed_register.txt \
	  --excerpt $(CHAIN_POWER_TESTS)/unclaimed_register.rst,^FAIL gdr_chain: spare_q\[0\].* no row claims,$(CHAIN_POWER_TESTS))
	$(call power_failure,no_nets,python3 scripts/power_chain.py --cells $(CHAIN_NO_NETS) \
	  --synth $(POWER_CHAIN_BUILD)/synth.v --signoff $(POWER_CHAIN_SIGNOFF) --run $(RUN) \
	  --report $(CHAIN_POWER_TESTS)/no_nets.txt \
	  --excerpt $(CHAIN_POWER_TESTS)/no_nets.rst,^FAIL gdr_chain: .*No such file.*nets.tsv,$(CHAIN_POWER_TESTS))

# Idle power
# Both netlists are written from the final databases and simulated idle after reset. The
# power session reads them flat, with sign-off's typical parasitics of each level, so that
# each partition takes its own activity. A second session with sign-off's workload activity
# checks the session against sign-off's own figure.
IDLE_OUT := $(POWER_OUT)/idle
IDLE_SESSION = IDLE_NETLISTS=$(IDLE_OUT)/netlists IDLE_SDC=$(POWER_SDC) \
  IDLE_TOP_SPEF=$(POWER_TOP_SIGNOFF)/parasitics/tt_025C_1v80.spef \
  IDLE_CHAIN_SPEF=$(POWER_CHAIN_SIGNOFF)/parasitics/tt_025C_1v80.spef

idle-power:
	@rm -rf $(IDLE_OUT)
	$(call power_session,netlist of gdr_top,$(IDLE_OUT)/netlist_gdr_top.log,scripts/idle_power.tcl,\
	  IDLE_STEP=netlist IDLE_NETLISTS=$(IDLE_OUT)/netlists IDLE_LEVEL=gdr_top IDLE_DB=$(POWER_TOP_BUILD)/final.odb)
	$(call power_session,netlist of gdr_chain,$(IDLE_OUT)/netlist_gdr_chain.log,scripts/idle_power.tcl,\
	  IDLE_STEP=netlist IDLE_NETLISTS=$(IDLE_OUT)/netlists IDLE_LEVEL=gdr_chain IDLE_DB=$(POWER_CHAIN_BUILD)/final.odb)
	SIM_GATES="$(SIM_GATES)" python3 scripts/idle_power.py simulate --top-netlist $(IDLE_OUT)/netlists/gdr_top.v \
	  --chain-netlist $(IDLE_OUT)/netlists/gdr_chain.v --work $(IDLE_OUT)/sim
	python3 scripts/idle_power.py signoff-activity --top-netlist $(IDLE_OUT)/netlists/gdr_top.v \
	  --chain-netlist $(IDLE_OUT)/netlists/gdr_chain.v --top-activity $(POWER_TOP_SIGNOFF)/activity/activity.tcl \
	  --chain-activity $(POWER_CHAIN_SIGNOFF)/activity/activity.tcl --out $(IDLE_OUT)/workload_activity.tsv
	$(call power_session,idle power,$(IDLE_OUT)/idle/session.log,scripts/idle_power.tcl,\
	  $(IDLE_SESSION) IDLE_STEP=power IDLE_RESULTS=$(IDLE_OUT)/idle IDLE_ACTIVITY=$(IDLE_OUT)/sim/activity.tsv)
	$(call power_session,workload power,$(IDLE_OUT)/workload/session.log,scripts/idle_power.tcl,\
	  $(IDLE_SESSION) IDLE_STEP=power IDLE_RESULTS=$(IDLE_OUT)/workload IDLE_ACTIVITY=$(IDLE_OUT)/workload_activity.tsv)
	python3 scripts/idle_power.py report --work $(IDLE_OUT)/sim --idle $(IDLE_OUT)/idle \
	  --workload $(IDLE_OUT)/workload --signoff gdr_top=$(POWER_TOP_SIGNOFF) \
	  --signoff gdr_chain=$(POWER_CHAIN_SIGNOFF) --run $(RUN) \
	  --report $(POWER_OUT)/idle_power.txt --excerpt $(POWER_OUT)/idle_power.rst

# An activity file without the partitions' nets must fail the coverage limit
IDLE_BAD := $(POWER_TESTS)/partition_activity_dropped

test-idle-power: tests/cases/power_partition_activity_dropped.sed
	@test -f $(IDLE_OUT)/sim/activity.tsv || { echo "FAIL partition_activity_dropped: run idle-power first"; exit 1; }
	@rm -rf $(IDLE_BAD); mkdir -p $(IDLE_BAD)
	@sed -f tests/cases/power_partition_activity_dropped.sed $(IDLE_OUT)/sim/activity.tsv > $(IDLE_BAD)/activity.tsv
	@if cmp -s $(IDLE_OUT)/sim/activity.tsv $(IDLE_BAD)/activity.tsv; then \
	  echo "FAIL partition_activity_dropped: the edit changed nothing"; exit 1; fi
	$(call power_session,idle power without the partitions' activity,$(IDLE_BAD)/session.log,scripts/idle_power.tcl,\
	  $(IDLE_SESSION) IDLE_STEP=power IDLE_RESULTS=$(IDLE_BAD) IDLE_ACTIVITY=$(IDLE_BAD)/activity.tsv)
	$(call power_failure,partition_activity_dropped,python3 scripts/idle_power.py report --work $(IDLE_OUT)/sim \
	  --idle $(IDLE_BAD) --run $(RUN) --report $(IDLE_BAD)/idle_power.txt \
	  --excerpt $(IDLE_BAD)/idle_power.rst,^FAIL idle: the activity covers)
