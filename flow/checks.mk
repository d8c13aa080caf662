# Project checks across both levels

CHECKS_BUILD := build/checks
CHECKS_TESTS := $(CHECKS_BUILD)/tests
FLAT_INPUTS := $(CHECKS_BUILD)/inputs
FLAT_RUNS := $(CHECKS_BUILD)/flat

# The top that the checks read: gdr_top, or an ECO's top (gdr_top_saturate)
CHECK_TOP ?= gdr_top
# The partition's sign-off name for the IR sum (gdr_chain_100 for the 100 MHz grade),
# and the suffix of the generated documents of a grade's checks
CHECK_CHAIN ?= gdr_chain
CHECK_DOC_SUFFIX ?=
CHECK_DOC_TITLE ?=
# The partition's build folder (gdr_chain_sp for release 1.5's layout), and the sign-off
# name whose runs give its parasitics to the flat inputs
CHECK_CHAIN_BUILD ?= gdr_chain
CHECK_CHAIN_PARASITICS ?= $(CHECK_CHAIN_BUILD)
# The synthesized netlist that the top's layout was built from (an ECO's starts from the released top's)
CHECK_TOP_SYNTH ?= build/gdr_top/synth.v
LEVEL_BUILD_gdr_chain = $(CHECK_CHAIN_BUILD)
LEVEL_BUILD_gdr_top = $(CHECK_TOP)
# The folder that holds both levels' builds, for the cell counts of another checkout's run
CHECK_ROOT ?= build
# 1 where the top's sign-off times the core reset's arcs into the kept-track outputs
CHECK_CORE_RESET_ARCS ?=

.PHONY: flat-inputs flat-sessions flat-timing flat-clocks cell-sessions cell-kinds hold-buffers hold-account \
        hold-account-doc ir-sum scan-sim gate-distance checks cited-reports test-flat-timing test-flat-clocks \
        test-flat-sources test-clock-slew test-cell-kinds test-cell-units test-run-commit test-hold-buffers \
        test-hold-account test-gate-distance test-ir-sum test-scan-sim test-scan-mask test-scan-capture \
        test-cited-reports checks-tests signoff signoff-layout signoff-judge formal-sector-enable

# One flat session: $(call flat_session,MODE,CORNER,OUT,EXTRA_SDC)
define flat_session
	@rm -rf $(3); mkdir -p $(3)
	@echo "== flat timing, $(1) at $(2)"
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_INPUTS=$(FLAT_INPUTS) FLAT_OUT=$(3) $(if $(4),FLAT_EXTRA_SDC=$(4)) \
	  FLAT_CORE_RESET_ARCS=$(CHECK_CORE_RESET_ARCS) \
	  $(PNR) -log $(3)/session.log scripts/flat_timing.tcl > /dev/null \
	  || { tail -n 20 $(3)/session.log; echo "flat timing session $(1) $(2) stopped"; }
endef

# Netlists and parasitics of both levels, routed where the final database exists
flat-inputs:
	@mkdir -p $(FLAT_INPUTS)
	PNR="$(PNR)" python3 scripts/flat_inputs.py --out $(FLAT_INPUTS) --top $(CHECK_TOP) \
	  --chain-build $(CHECK_CHAIN_BUILD) --chain-signoff $(CHECK_CHAIN_PARASITICS)

# One session for each mode and corner
flat-sessions: flat-inputs
	$(call flat_session,func,ss_100C_1v60,$(FLAT_RUNS)/func_ss_100C_1v60)
	$(call flat_session,func,ff_n40C_1v95,$(FLAT_RUNS)/func_ff_n40C_1v95)
	$(call flat_session,shift,ss_100C_1v60,$(FLAT_RUNS)/shift_ss_100C_1v60)
	$(call flat_session,shift,ff_n40C_1v95,$(FLAT_RUNS)/shift_ff_n40C_1v95)
	$(call flat_session,capture,ss_100C_1v60,$(FLAT_RUNS)/capture_ss_100C_1v60)
	$(call flat_session,capture,ff_n40C_1v95,$(FLAT_RUNS)/capture_ff_n40C_1v95)

flat-timing: flat-sessions
	python3 scripts/flat_timing.py --runs $(FLAT_RUNS) --inputs $(FLAT_INPUTS) --report $(CHECKS_BUILD)/flat_timing.txt

# Each level's routed cells with their clock roles: $(call cell_session,LEVEL,OUT,EDIT)
CELL_RUNS := $(CHECKS_BUILD)/cells

define cell_session
	@rm -rf $(2); mkdir -p $(2)
	@echo "== cells of $(1)"
	@CELLS_LEVEL=$(1) CELLS_DB=$(CHECK_ROOT)/$(LEVEL_BUILD_$(1))/final.odb CELLS_OUT=$(2) $(if $(3),CELLS_EDIT=$(3)) \
	  $(PNR) -log $(2)/session.log scripts/cell_kinds.tcl > /dev/null \
	  || { tail -n 20 $(2)/session.log; echo "cell session $(1) stopped"; }
endef

cell-sessions:
	$(call cell_session,gdr_chain,$(CELL_RUNS)/gdr_chain)
	$(call cell_session,gdr_top,$(CELL_RUNS)/gdr_top)

# Generated documents name the run and its commit. A run in runs/runs.csv takes
# the record's commit. Any other run takes HEAD, and its checks fail where tracked
# files other than these documents and runs/signoff.csv have changed. Each
# document is written only when its check passes.
RUN ?= local

# The clock report judges insertion and skew on sign-off's extraction of both levels.
# TRIAL=1 marks a working run, whose report on its own extraction passes on the
# limits alone and is written under build/ only.
TRIAL ?=

flat-clocks: flat-sessions cell-sessions
	python3 scripts/flat_clocks.py --runs $(FLAT_RUNS) --inputs $(FLAT_INPUTS) --cells $(CELL_RUNS) \
	  --report $(CHECKS_BUILD)/clock_report.txt --excerpt $(CHECKS_BUILD)/clock_report.rst \
	  --doc doc/clock_report$(CHECK_DOC_SUFFIX).rst --run $(RUN) --title "Gustine-DR clock report$(CHECK_DOC_TITLE)" \
	  $(if $(TRIAL),--trial)

cell-kinds: cell-sessions
	python3 scripts/cell_kinds.py --cells $(CELL_RUNS) --synth gdr_chain=$(CHECK_ROOT)/$(CHECK_CHAIN_BUILD)/synth.v \
	  --synth gdr_top=$(CHECK_TOP_SYNTH) --report $(CHECKS_BUILD)/cell_kinds.txt \
	  --doc doc/cell_counts$(CHECK_DOC_SUFFIX).rst --run $(RUN) --title "Gustine-DR cell counts$(CHECK_DOC_TITLE)"

hold-buffers:
	python3 scripts/check_hold_buffers.py --chain-build $(CHECK_CHAIN_BUILD) --def gdr_top=build/$(CHECK_TOP)/final.def \
	  --report $(CHECKS_BUILD)/hold_buffers.txt

# Hold buffers of one release's top by the endpoint group they serve: its routed
# top, sign-off, cell session and synthesized netlist, the partition's timing
# views, the hold view that the tree stage wrote before hold repair, and the SRAM
# (empty for release 1.2's). HOLD_RUN names the run that wrote the hold view, and
# HOLD_BUILD_RUN the run that built and signed off the top.
HOLD_RELEASE ?= 1.2
HOLD_BUILD ?= $(CHECK_ROOT)/gdr_top
HOLD_SIGNOFF ?= $(CHECK_ROOT)/signoff/gdr_top
HOLD_CELLS ?= $(CELL_RUNS)
HOLD_SYNTH ?= $(HOLD_BUILD)/synth.v
HOLD_CHAIN_VIEWS ?= $(CHECK_ROOT)/gdr_chain/views
HOLD_VIEW ?= build/views/hold_view_$(HOLD_RELEASE).tsv
HOLD_SRAM ?=
HOLD_OUT ?= build/hold_account/$(HOLD_RELEASE)
HOLD_RUN ?= $(RUN)
HOLD_BUILD_RUN ?=

HOLD_ACCOUNT = PNR="$(PNR)" python3 scripts/hold_account.py account --release $(HOLD_RELEASE) \
  --synth $(HOLD_SYNTH) --database $(HOLD_BUILD)/final.odb --signoff $(HOLD_SIGNOFF) \
  --chain-views $(HOLD_CHAIN_VIEWS) --view $(HOLD_VIEW) --sram-name "$(HOLD_SRAM)"

hold-account:
	$(HOLD_ACCOUNT) --cells $(HOLD_CELLS) --work $(HOLD_OUT) --report $(HOLD_OUT)/hold_account.txt \
	  --section $(HOLD_OUT)/section.rst --run $(HOLD_RUN) $(if $(HOLD_BUILD_RUN),--build-run $(HOLD_BUILD_RUN))

# Each release of the document with its settings. Runs hold-view-1.2 and
# hold-view-1.7 ran the tree stage again on run rc-8's builds.
HOLD_RELEASES := 1.2 1.7 1.8
HOLD_SETTINGS_1.2 = HOLD_BUILD=$(CHECK_ROOT)/gdr_top HOLD_SIGNOFF=$(CHECK_ROOT)/signoff/gdr_top \
  HOLD_CELLS=$(CELL_RUNS) HOLD_CHAIN_VIEWS=$(CHECK_ROOT)/gdr_chain/views HOLD_SRAM= \
  HOLD_RUN=hold-view-1.2 HOLD_BUILD_RUN=rc-8
HOLD_SETTINGS_1.7 = HOLD_BUILD=$(CHECK_ROOT)/$(DEEP_TOP) HOLD_SIGNOFF=$(CHECK_ROOT)/signoff/$(DEEP_TOP) \
  HOLD_CELLS=$(DEEP_CHECKS)/cells HOLD_CHAIN_VIEWS=$(CHECK_ROOT)/$(notdir $(SP_CHAIN_BUILD))/views \
  HOLD_SRAM=$(DEEP_SRAM) HOLD_RUN=hold-view-1.7 HOLD_BUILD_RUN=rc-8
# Release 1.8's tree stage writes its hold view itself. HOLD_ROOT_1.8 is the build
# folder of the run that laid it out and signed it off, and HOLD_RUN_1.8 that run.
HOLD_ROOT_1.8 ?= build
HOLD_RUN_1.8 ?= $(RUN)
HOLD_SETTINGS_1.8 = HOLD_BUILD=$(HOLD_ROOT_1.8)/$(DEEP_R2_TOP) HOLD_SIGNOFF=$(HOLD_ROOT_1.8)/signoff/$(DEEP_R2_TOP) \
  HOLD_CELLS=$(HOLD_ROOT_1.8)/$(notdir $(DEEP_R2_CHECKS))/cells \
  HOLD_CHAIN_VIEWS=$(HOLD_ROOT_1.8)/$(notdir $(SP_CHAIN_BUILD))/views HOLD_SRAM=$(DEEP_SRAM) \
  HOLD_VIEW=$(HOLD_ROOT_1.8)/$(DEEP_R2_TOP)/reports/cts_hold_view.tsv HOLD_RUN=$(HOLD_RUN_1.8) HOLD_BUILD_RUN=

hold-account-doc:
	@$(foreach release,$(HOLD_RELEASES),$(MAKE) --no-print-directory hold-account HOLD_RELEASE=$(release) \
	  $(HOLD_SETTINGS_$(release)) &&) true
	python3 scripts/hold_account.py document --doc doc/hold_account.rst \
	  $(foreach release,$(HOLD_RELEASES),--section build/hold_account/$(release)/section.rst)

ir-sum:
	python3 scripts/check_ir_sum.py --top $(CHECK_TOP) --chain $(CHECK_CHAIN) --chain-build $(CHECK_CHAIN_BUILD) \
	  --report $(CHECKS_BUILD)/ir_sum.txt

scan-sim: flat-inputs
	SIM_GATES="$(SIM_GATES)" python3 scripts/scan_sim.py --chain-netlist $(FLAT_INPUTS)/gdr_chain/netlist.v \
	  --top-netlist $(FLAT_INPUTS)/gdr_top/netlist.v --work $(CHECKS_BUILD)/scan 2>&1 | tee $(CHECKS_BUILD)/scan_sim.txt

# Each gated register's distance from its clock gate, against the limit of its level
# derived in the layout notes of the top, section "Release 1.8"
GATE_DISTANCE_LIMIT_TOP ?= 350
GATE_DISTANCE_LIMIT_CHAIN ?= 320
GATE_DISTANCE_LIMITS = --limit gdr_top=$(GATE_DISTANCE_LIMIT_TOP) --limit gdr_chain=$(GATE_DISTANCE_LIMIT_CHAIN)

gate-distance: cell-sessions
	python3 scripts/check_gate_distance.py --cells $(CELL_RUNS) $(GATE_DISTANCE_LIMITS) \
	  --report $(CHECKS_BUILD)/gate_distance.txt

# Every clock report under doc/ must state sign-off's extraction for both levels
cited-reports:
	python3 scripts/check_cited_reports.py

# Every check, each run even when one before it fails
# A later release adds checks of its own in CHECK_MORE_TARGETS (gate-distance from release 1.8).
CHECK_MORE_TARGETS ?=
CHECK_TARGETS := flat-timing flat-clocks cell-kinds hold-buffers ir-sum scan-sim $(CHECK_MORE_TARGETS)

checks:
	@$(MAKE) --no-print-directory -k $(CHECK_TARGETS) || { echo "checks: FAIL, see each check's verdict above"; exit 1; }
	@echo "checks: PASS"

# Bad inputs: $(call expect_failure,NAME,COMMAND,EXPECTED)
# The test passes when the command fails, for the reason given.
define expect_failure
	@mkdir -p $(CHECKS_TESTS)
	@if $(2) > $(CHECKS_TESTS)/$(1).log 2>&1; then \
	  echo "FAIL $(1): the check passed on a bad input"; exit 1; \
	elif grep -Eq "$(3)" $(CHECKS_TESTS)/$(1).log; then \
	  echo "ok   $(1): $$(grep -Em1 "$(3)" $(CHECKS_TESTS)/$(1).log | cut -c1-110)"; \
	else \
	  echo "FAIL $(1): failed, but not on '$(3)' (see $(CHECKS_TESTS)/$(1).log)"; exit 1; \
	fi
endef

# The proof behind the register reset's false path through SECTOR_ENABLE, on the released
# sector input and on release 1.4's: both must prove, and a copy whose enables may differ
# while config_ready is high must fail
SECTOR_ENABLE_FORMAL := build/formal/sector_enable

formal-sector-enable: tests/cases/sector_enable.sby tests/cases/sector_enable_miter.sv
	@$(MAKE) --no-print-directory lp-sources
	@echo "== formal: SECTOR_ENABLE while config_ready is low"
	@mkdir -p $(SECTOR_ENABLE_FORMAL)
	@(cd tests/cases && sby -f -j 3 --prefix $(CURDIR)/$(SECTOR_ENABLE_FORMAL)/run sector_enable.sby \
	  masked word_gate any_cycle) > $(SECTOR_ENABLE_FORMAL)/sby.log 2>&1; \
	grep 'DONE' $(SECTOR_ENABLE_FORMAL)/sby.log; \
	if grep -q 'run_masked\] DONE (PASS' $(SECTOR_ENABLE_FORMAL)/sby.log \
	  && grep -q 'run_word_gate\] DONE (PASS' $(SECTOR_ENABLE_FORMAL)/sby.log \
	  && grep -q 'run_any_cycle\] DONE (FAIL' $(SECTOR_ENABLE_FORMAL)/sby.log; then \
	  echo "formal-sector-enable: PASS"; \
	else echo "formal-sector-enable: FAIL"; exit 1; fi

test-flat-timing: flat-inputs tests/cases/flat_negative_slack.sdc tests/cases/flat_untimed_clear_arcs.sdc
	$(call flat_session,func,ss_100C_1v60,$(CHECKS_TESTS)/negative_slack/func_ss_100C_1v60,tests/cases/flat_negative_slack.sdc)
	$(call expect_failure,negative_slack,python3 scripts/flat_timing.py --runs $(CHECKS_TESTS)/negative_slack \
	  --inputs $(FLAT_INPUTS) --report $(CHECKS_TESTS)/negative_slack.txt,^FAIL func ss_100C_1v60: setup slack)
	$(call flat_session,func,ss_100C_1v60,$(CHECKS_TESTS)/untimed_clear_arcs/func_ss_100C_1v60,tests/cases/flat_untimed_clear_arcs.sdc)
	$(call expect_failure,untimed_clear_arcs,python3 scripts/flat_timing.py --runs $(CHECKS_TESTS)/untimed_clear_arcs \
	  --inputs $(FLAT_INPUTS) --report $(CHECKS_TESTS)/untimed_clear_arcs.txt,^FAIL func ss_100C_1v60: no setup path from the register reset)

test-flat-clocks: flat-inputs cell-sessions tests/cases/flat_late_clock.sdc
	$(call flat_session,func,ss_100C_1v60,$(CHECKS_TESTS)/late_clock/func_ss_100C_1v60,tests/cases/flat_late_clock.sdc)
	$(call expect_failure,late_clock,python3 scripts/flat_clocks.py --runs $(CHECKS_TESTS)/late_clock \
	  --inputs $(FLAT_INPUTS) --cells $(CELL_RUNS) --report $(CHECKS_TESTS)/late_clock.txt \
	  --excerpt $(CHECKS_TESTS)/late_clock.rst,^FAIL func ss_100C_1v60: insertion)

# Flat inputs with the top's SPEF changed after its record, and with the top on own extraction,
# judged and then as a trial, which must leave its document unwritten
SOURCE_TEST := $(CHECKS_TESTS)/sources
SOURCE_TEST_CLOCKS = python3 scripts/flat_clocks.py --runs $(FLAT_RUNS) --cells $(CELL_RUNS) --run $(RUN) \
  --inputs $(SOURCE_TEST)/$(1) --report $(SOURCE_TEST)/$(1).txt --excerpt $(SOURCE_TEST)/$(1).rst

test-flat-sources: flat-sessions cell-sessions
	@rm -rf $(SOURCE_TEST); mkdir -p $(SOURCE_TEST)
	@cp -r $(FLAT_INPUTS) $(SOURCE_TEST)/changed_spef
	@echo "*D_NET added 0.0" >> $(SOURCE_TEST)/changed_spef/gdr_top/ss_100C_1v60.spef
	$(call expect_failure,changed_spef,$(call SOURCE_TEST_CLOCKS,changed_spef),^FAIL parasitics of gdr_top: .* is not the SPEF)
	@cp -r $(FLAT_INPUTS) $(SOURCE_TEST)/own_top
	@sed -i '/^  "gdr_top": {/,/^  }/ s/"source": "[^"]*"/"source": "own"/' $(SOURCE_TEST)/own_top/sources.json
	@grep -q '"source": "own"' $(SOURCE_TEST)/own_top/sources.json \
	  || { echo "FAIL own_top: the edit changed nothing"; exit 1; }
	$(call expect_failure,own_top,$(call SOURCE_TEST_CLOCKS,own_top),^FAIL func ss_100C_1v60: .* not judged: own extraction of .*gdr_top)
	@log=$(CHECKS_TESTS)/own_top_trial.log; \
	$(call SOURCE_TEST_CLOCKS,own_top) --trial --doc $(SOURCE_TEST)/own_top_doc.rst > $$log 2>&1; \
	if grep -q "^FAIL .*not judged" $$log; then echo "FAIL own_top_trial: the trial was judged"; exit 1; \
	elif test -e $(SOURCE_TEST)/own_top_doc.rst; then echo "FAIL own_top_trial: the trial wrote its document"; exit 1; \
	elif ! grep -q "^Insertion and skew on own extraction of .*gdr_top are reported" $$log; then \
	  echo "FAIL own_top_trial: the trial did not state its own extraction"; exit 1; \
	else echo "ok   own_top_trial: $$(grep -m1 'left as it was' $$log)"; fi

# Copies of the flat sessions with one clock-gate pin's slew raised to 0.9 ns, then
# with one session's slews cut short on a line, emptied and removed
SLEW_TEST := $(CHECKS_TESTS)/clock_slew
SLEW_TEST_SESSION := func_ss_100C_1v60
SLEW_TEST_FILE := $(SLEW_TEST)/$(SLEW_TEST_SESSION)/clock_slews.tsv
SLEW_TEST_CLOCKS = python3 scripts/flat_clocks.py --runs $(SLEW_TEST) --inputs $(FLAT_INPUTS) --cells $(CELL_RUNS) \
  --report $(CHECKS_TESTS)/$(1).txt --excerpt $(CHECKS_TESTS)/$(1).rst

test-clock-slew: flat-sessions cell-sessions tests/cases/clock_slew_over_limit.sed
	@rm -rf $(SLEW_TEST); mkdir -p $(SLEW_TEST)
	@cp -r $(FLAT_RUNS)/. $(SLEW_TEST)/
	@sed -f tests/cases/clock_slew_over_limit.sed $(FLAT_RUNS)/$(SLEW_TEST_SESSION)/clock_slews.tsv > $(SLEW_TEST_FILE)
	@if cmp -s $(FLAT_RUNS)/$(SLEW_TEST_SESSION)/clock_slews.tsv $(SLEW_TEST_FILE); then \
	  echo "FAIL clock_slew_over_limit: the edit changed nothing"; exit 1; fi
	$(call expect_failure,clock_slew_over_limit,$(call SLEW_TEST_CLOCKS,clock_slew_over_limit),^FAIL func ss_100C_1v60: clock-path slew 0\.900 ns at .* \(1 pin over\))
	@sed '2s/\t[^\t]*$$//' $(FLAT_RUNS)/$(SLEW_TEST_SESSION)/clock_slews.tsv > $(SLEW_TEST_FILE)
	$(call expect_failure,clock_slew_cut_line,$(call SLEW_TEST_CLOCKS,clock_slew_cut_line),^FAIL func ss_100C_1v60: .*line 2: unparsed line)
	@: > $(SLEW_TEST_FILE)
	$(call expect_failure,clock_slew_empty,$(call SLEW_TEST_CLOCKS,clock_slew_empty),^FAIL func ss_100C_1v60: .*clock_slews\.tsv is empty)
	@rm $(SLEW_TEST_FILE)
	$(call expect_failure,clock_slew_missing,$(call SLEW_TEST_CLOCKS,clock_slew_missing),^FAIL func ss_100C_1v60: clock slews can't be read)

test-cell-kinds: tests/cases/stray_flop.tcl
	$(call cell_session,gdr_chain,$(CHECKS_TESTS)/stray_flop/gdr_chain,tests/cases/stray_flop.tcl)
	$(call cell_session,gdr_top,$(CHECKS_TESTS)/stray_flop/gdr_top)
	$(call expect_failure,stray_flop,python3 scripts/cell_kinds.py --cells $(CHECKS_TESTS)/stray_flop \
	  --synth gdr_top=$(CHECK_TOP_SYNTH) --synth gdr_chain=$(CHECK_ROOT)/$(CHECK_CHAIN_BUILD)/synth.v \
	  --report $(CHECKS_TESTS)/stray_flop.txt,^FAIL gdr_chain: stray_flop .* fits no kind)

# The top's cell session with one counter flop moved to a unit that the table does not know
UNIT_TEST_CELLS := $(CHECKS_TESTS)/unknown_unit

test-cell-units: cell-sessions tests/cases/unknown_unit.sed
	@rm -rf $(UNIT_TEST_CELLS); mkdir -p $(UNIT_TEST_CELLS)/gdr_top
	@cp -r $(CELL_RUNS)/gdr_chain $(UNIT_TEST_CELLS)/
	@cp $(CELL_RUNS)/gdr_top/source.txt $(UNIT_TEST_CELLS)/gdr_top/
	@for file in instances.tsv nets.tsv; do \
	  sed -f tests/cases/unknown_unit.sed $(CELL_RUNS)/gdr_top/$$file > $(UNIT_TEST_CELLS)/gdr_top/$$file; \
	  if cmp -s $(CELL_RUNS)/gdr_top/$$file $(UNIT_TEST_CELLS)/gdr_top/$$file; then \
	    echo "FAIL unknown_unit: the edit changed nothing in $$file"; exit 1; fi; \
	done
	$(call expect_failure,unknown_unit,python3 scripts/cell_kinds.py --cells $(UNIT_TEST_CELLS) \
	  --synth gdr_top=$(CHECK_TOP_SYNTH) --synth gdr_chain=$(CHECK_ROOT)/$(CHECK_CHAIN_BUILD)/synth.v \
	  --report $(CHECKS_TESTS)/unknown_unit.txt,^FAIL gdr_top: u_debug\.clear_seen.* no row claims)

# The cell counts named in a clone of HEAD: a run that the record lacks takes HEAD
# on a clean tree and stops once a tracked file changes, a recorded run takes the
# record's commit on any tree, and a run recorded at two commits or at a tree with
# changes (lp-11, at fc1d947+) stops
RUN_TEST := $(CHECKS_TESTS)/run_commit
RUN_TEST_CLONE := $(RUN_TEST)/clone
RUN_TEST_RECORDED := rc-4
RUN_TEST_RECORD = $$(awk -F, '$$1 == "$(RUN_TEST_RECORDED)" {print $$3}' runs/runs.csv)
RUN_TEST_KINDS = cd $(RUN_TEST_CLONE) && python3 $(CURDIR)/scripts/cell_kinds.py --cells $(abspath $(CELL_RUNS)) \
  --synth gdr_top=$(abspath $(CHECK_TOP_SYNTH)) --synth gdr_chain=$(abspath $(CHECK_ROOT)/$(CHECK_CHAIN_BUILD)/synth.v)

# Name a run in the clone and check the document's first line: $(call run_test_named,NAME,RUN,COMMIT)
define run_test_named
	@( $(RUN_TEST_KINDS) --run $(2) --report $(CURDIR)/$(RUN_TEST)/$(1).txt --doc $(CURDIR)/$(RUN_TEST)/$(1).rst ) \
	  > $(RUN_TEST)/$(1).log 2>&1 || { tail -n 5 $(RUN_TEST)/$(1).log; echo "FAIL $(1): the cell counts stopped"; exit 1; }
	@expected="from run $(2) at commit $(3)."; \
	if head -n 1 $(RUN_TEST)/$(1).rst | grep -qF " $$expected"; then echo "ok   $(1): $$expected"; \
	else echo "FAIL $(1): '$$(head -n 1 $(RUN_TEST)/$(1).rst)' does not end '$$expected'"; exit 1; fi
endef

test-run-commit: cell-sessions
	@rm -rf $(RUN_TEST); mkdir -p $(RUN_TEST)
	@git clone --quiet . $(RUN_TEST_CLONE)
	$(call run_test_named,clean_tree,checks-test,$$(git -C $(RUN_TEST_CLONE) rev-parse --short HEAD))
	@echo "changed after the commit" >> $(RUN_TEST_CLONE)/README.md
	$(call expect_failure,changed_tree,( $(RUN_TEST_KINDS) --run checks-test --report $(CURDIR)/$(RUN_TEST)/changed_tree.txt \
	  --doc $(CURDIR)/$(RUN_TEST)/changed_tree.rst ),^FAIL run checks-test: .*the working tree has changes)
	@test ! -e $(RUN_TEST)/changed_tree.rst || { echo "FAIL changed_tree: the document was written"; exit 1; }
	$(call run_test_named,recorded_run,$(RUN_TEST_RECORDED),$(RUN_TEST_RECORD))
	$(call expect_failure,record_without_commit,( $(RUN_TEST_KINDS) --run lp-11 \
	  --report $(CURDIR)/$(RUN_TEST)/record_without_commit.txt ),^FAIL run lp-11: .* names no commit)
	@echo '$(RUN_TEST_RECORDED),,0000000,both,,,,,,,,"another commit"' >> $(RUN_TEST_CLONE)/runs/runs.csv
	$(call expect_failure,record_two_commits,( $(RUN_TEST_KINDS) --run $(RUN_TEST_RECORDED) \
	  --report $(CURDIR)/$(RUN_TEST)/record_two_commits.txt ),^FAIL run $(RUN_TEST_RECORDED): .* at commits 0000000)

HOLD_TEST_DEF := $(CHECKS_TESTS)/delay_cells.def

test-hold-buffers: tests/cases/hold_buffers_delay_cells.sed
	@mkdir -p $(CHECKS_TESTS)
	@chain_def=build/$(CHECK_CHAIN_BUILD)/final.def; test -f $$chain_def || chain_def=build/$(CHECK_CHAIN_BUILD)/place.def; \
	sed -f tests/cases/hold_buffers_delay_cells.sed $$chain_def > $(HOLD_TEST_DEF)
	$(call expect_failure,delay_cells,python3 scripts/check_hold_buffers.py --def gdr_chain=$(HOLD_TEST_DEF) \
	  --report $(CHECKS_TESTS)/delay_cells.txt,^FAIL hold-buffer share)

# The top's cell session with one FIFO entry's flop moved 1,000 um east, then with a line cut short
GATE_TEST_CELLS := $(CHECKS_TESTS)/gate_distance
GATE_TEST_REGISTER := u_sector1.u_fifo.g_entry[0].stored[0]$$_DFF_P_

test-gate-distance: cell-sessions tests/cases/moved_register.py
	@rm -rf $(GATE_TEST_CELLS); mkdir -p $(GATE_TEST_CELLS)/gdr_top
	@cp -r $(CELL_RUNS)/gdr_chain $(GATE_TEST_CELLS)/
	@cp $(CELL_RUNS)/gdr_top/source.txt $(CELL_RUNS)/gdr_top/nets.tsv $(GATE_TEST_CELLS)/gdr_top/
	@python3 tests/cases/moved_register.py $(CELL_RUNS)/gdr_top/instances.tsv $(GATE_TEST_CELLS)/gdr_top/instances.tsv \
	  '$(GATE_TEST_REGISTER)' 1000
	$(call expect_failure,moved_register,python3 scripts/check_gate_distance.py --cells $(GATE_TEST_CELLS) \
	  $(GATE_DISTANCE_LIMITS) --report $(CHECKS_TESTS)/moved_register.txt,^FAIL gdr_top: 1 register of u_sector1\.u_fifo\.g_entry\[0\]\.u_gate\.u_cell over)
	@sed '2s/\t[^\t]*$$//' $(CELL_RUNS)/gdr_top/instances.tsv > $(GATE_TEST_CELLS)/gdr_top/instances.tsv
	$(call expect_failure,cut_cell_line,python3 scripts/check_gate_distance.py --cells $(GATE_TEST_CELLS) \
	  $(GATE_DISTANCE_LIMITS) --report $(CHECKS_TESTS)/cut_cell_line.txt,^FAIL gdr_top: .*line 2: unparsed line)

# The account of one release on a session output with the first buffer's row
# removed, and on a cell session with a hold buffer that the database lacks
HOLD_TEST := $(CHECKS_TESTS)/hold_account

test-hold-account: hold-account
	@rm -rf $(HOLD_TEST); mkdir -p $(HOLD_TEST)/missing_row $(HOLD_TEST)/phantom/cells/gdr_top
	@cp -r $(HOLD_OUT)/*_ff_n40C_1v95 $(HOLD_OUT)/*_ss_100C_1v60 $(HOLD_TEST)/missing_row/
	@sed 2d $(HOLD_OUT)/func_ff_n40C_1v95/paths.tsv > $(HOLD_TEST)/missing_row/func_ff_n40C_1v95/paths.tsv
	$(call expect_failure,hold_missing_row,$(HOLD_ACCOUNT) --cells $(HOLD_CELLS) --sessions read \
	  --work $(HOLD_TEST)/missing_row --report $(HOLD_TEST)/missing_row.txt,^FAIL func ff_n40C_1v95: .*no row for 1 hold buffer)
	@awk -F'\t' -v OFS='\t' '{ print } !copied && $$1 ~ /^hold[0-9]+$$/ { $$1 = "hold99999999"; print; copied = 1 }' \
	  $(HOLD_CELLS)/gdr_top/instances.tsv > $(HOLD_TEST)/phantom/cells/gdr_top/instances.tsv
	@if cmp -s $(HOLD_CELLS)/gdr_top/instances.tsv $(HOLD_TEST)/phantom/cells/gdr_top/instances.tsv; then \
	  echo "FAIL hold_phantom: the edit changed nothing"; exit 1; fi
	$(call expect_failure,hold_phantom,$(HOLD_ACCOUNT) --cells $(HOLD_TEST)/phantom/cells \
	  --work $(HOLD_TEST)/phantom --report $(HOLD_TEST)/phantom.txt,^FAIL func ff_n40C_1v95: the session stopped: .*no instance hold99999999)

test-ir-sum: tests/cases/ir_sum_chain.json tests/cases/ir_sum_top.json
	$(call expect_failure,ir_over_limit,python3 scripts/check_ir_sum.py --report-json gdr_chain=tests/cases/ir_sum_chain.json \
	  --report-json gdr_top=tests/cases/ir_sum_top.json --report $(CHECKS_TESTS)/ir_over_limit.txt,^FAIL rail VPWR)

BROKEN_SCAN_NETLIST := $(CHECKS_TESTS)/broken_scan_link.v

test-scan-sim: flat-inputs tests/cases/broken_scan_link.sed
	@mkdir -p $(CHECKS_TESTS)
	@sed -f tests/cases/broken_scan_link.sed $(FLAT_INPUTS)/gdr_top/netlist.v > $(BROKEN_SCAN_NETLIST)
	@if cmp -s $(FLAT_INPUTS)/gdr_top/netlist.v $(BROKEN_SCAN_NETLIST); then echo "FAIL broken_scan_link: the edit changed nothing"; exit 1; fi
	$(call expect_failure,broken_scan_link,SIM_GATES="$(SIM_GATES)" python3 scripts/scan_sim.py \
	  --chain-netlist $(FLAT_INPUTS)/gdr_chain/netlist.v --top-netlist $(BROKEN_SCAN_NETLIST) \
	  --work $(CHECKS_TESTS)/broken_scan_link,^FAIL chain [0-7]: the flushed stream never arrived)

# Copies of the integration guide with the mask table edited: $(call scan_mask_case,NAME,EXPECTED)
define scan_mask_case
	@sed -f tests/cases/$(1).sed doc/integration.rst > $(CHECKS_TESTS)/$(1).rst
	@if cmp -s doc/integration.rst $(CHECKS_TESTS)/$(1).rst; then echo "FAIL $(1): the edit changed nothing"; exit 1; fi
	$(call expect_failure,$(1),SIM_GATES="$(SIM_GATES)" python3 scripts/scan_sim.py \
	  --chain-netlist $(FLAT_INPUTS)/gdr_chain/netlist.v --top-netlist $(FLAT_INPUTS)/gdr_top/netlist.v \
	  --doc $(CHECKS_TESTS)/$(1).rst --work $(CHECKS_TESTS)/$(1),$(2))
endef

test-scan-mask: flat-inputs tests/cases/unmasked_skid_words.sed tests/cases/stale_mask_pattern.sed \
                tests/cases/unparsed_mask_row.sed
	@mkdir -p $(CHECKS_TESTS)
	$(call scan_mask_case,unmasked_skid_words,^FAIL chain [0-7] position [0-9]+: .* is not in the mask table)
	$(call scan_mask_case,stale_mask_pattern,^FAIL mask row .* matches no flop)
	$(call scan_mask_case,unparsed_mask_row,^FAIL the mask table in .*: line [0-9]+: unparsed row)

# A bench that shifts through the capture cycle, and a partition whose scan_en is tied high
SKIPPED_CAPTURE_BENCH := $(CHECKS_TESTS)/scan_capture_skipped.sv
STUCK_ENABLE_NETLIST := $(CHECKS_TESTS)/scan_enable_stuck.v

test-scan-capture: flat-inputs tests/cases/scan_capture_skipped.sed tests/cases/scan_enable_stuck.sed
	@mkdir -p $(CHECKS_TESTS)
	@sed -f tests/cases/scan_capture_skipped.sed tests/scan/scan_tb.sv > $(SKIPPED_CAPTURE_BENCH)
	@if cmp -s tests/scan/scan_tb.sv $(SKIPPED_CAPTURE_BENCH); then echo "FAIL scan_capture_skipped: the edit changed nothing"; exit 1; fi
	$(call expect_failure,scan_capture_skipped,SIM_GATES="$(SIM_GATES)" python3 scripts/scan_sim.py \
	  --chain-netlist $(FLAT_INPUTS)/gdr_chain/netlist.v --top-netlist $(FLAT_INPUTS)/gdr_top/netlist.v \
	  --bench $(SKIPPED_CAPTURE_BENCH) --work $(CHECKS_TESTS)/scan_capture_skipped,^FAIL chain [0-7]: [0-9]+ flops captured other than the netlists give)
	@sed -f tests/cases/scan_enable_stuck.sed $(FLAT_INPUTS)/gdr_top/netlist.v > $(STUCK_ENABLE_NETLIST)
	@if cmp -s $(FLAT_INPUTS)/gdr_top/netlist.v $(STUCK_ENABLE_NETLIST); then echo "FAIL scan_enable_stuck: the edit changed nothing"; exit 1; fi
	$(call expect_failure,scan_enable_stuck,SIM_GATES="$(SIM_GATES)" python3 scripts/scan_sim.py \
	  --chain-netlist $(FLAT_INPUTS)/gdr_chain/netlist.v --top-netlist $(STUCK_ENABLE_NETLIST) \
	  --work $(CHECKS_TESTS)/scan_enable_stuck,^FAIL [0-9]+ scan flops stay in shift in capture)

# A clock report header on sign-off's extraction, and copies edited from it: $(call cited_case,NAME,EXPECTED)
CITED_GOOD := tests/cases/clock_report_signoff.rst

define cited_case
	@sed -f tests/cases/$(1).sed $(CITED_GOOD) > $(CHECKS_TESTS)/clock_report_$(1).rst
	@if cmp -s $(CITED_GOOD) $(CHECKS_TESTS)/clock_report_$(1).rst; then echo "FAIL $(1): the edit changed nothing"; exit 1; fi
	$(call expect_failure,$(1),python3 scripts/check_cited_reports.py --doc $(CHECKS_TESTS)/clock_report_$(1).rst,$(2))
endef

test-cited-reports: $(CITED_GOOD) tests/cases/own_extraction.sed tests/cases/no_parasitics_source.sed
	@mkdir -p $(CHECKS_TESTS)
	@python3 scripts/check_cited_reports.py --doc $(CITED_GOOD) > $(CHECKS_TESTS)/cited_signoff.log 2>&1 \
	  || { cat $(CHECKS_TESTS)/cited_signoff.log; echo "FAIL cited_signoff: the check failed on a good input"; exit 1; }
	@echo "ok   cited_signoff: $$(tail -n 1 $(CHECKS_TESTS)/cited_signoff.log)"
	$(call cited_case,own_extraction,^FAIL .*gdr_top rests on own extraction)
	$(call cited_case,no_parasitics_source,^FAIL .*states no parasitics source)

TEST_TARGETS := test-flat-timing test-flat-clocks test-flat-sources test-clock-slew test-cell-kinds test-cell-units \
                test-run-commit test-hold-buffers test-gate-distance test-ir-sum test-scan-sim test-scan-mask \
                test-scan-capture test-cited-reports

checks-tests:
	@passed=0; failed=0; \
	for target in $(TEST_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Both levels from RTL to sign-off, then the saturating-counter ECO on the top, then the checks
# The partition goes first, through its ECO round on sign-off's parasitics and its views,
# and the top is made in a later make call, so that it reads those views. A stage target
# that the top's flow does not have yet stops this target with make's own error.
# The timing runs before each ECO round only give it parasitics, so their verdict does not stop make.
# The checks read the ECO's top, which is the one handed off.
# Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv from the whole runs.
SIGNOFF_CHAIN_TARGETS := chain-place chain-cts chain-route
SIGNOFF_CHAIN_FINISH := chain-eco chain-gds chain-views
SIGNOFF_TOP_TARGETS := top-synth top-place top-cts top-route
SIGNOFF_TOP_FINISH := top-eco top-gds
SIGNOFF_SATURATE_TARGETS := eco-sources saturate

# Layout of both levels and the ECO, each timing run giving the next ECO round its parasitics
signoff-layout:
	$(MAKE) --no-print-directory $(SIGNOFF_CHAIN_TARGETS)
	-signoff run signoff/gdr_chain.toml -j $(THREADS) --only timing --out $(CHAIN_SIGNOFF_LAYOUT)
	$(MAKE) --no-print-directory $(SIGNOFF_CHAIN_FINISH)
	$(MAKE) --no-print-directory $(SIGNOFF_TOP_TARGETS)
	-signoff run signoff/gdr_top.toml -j $(THREADS) --only timing --out $(TOP_SIGNOFF_LAYOUT)
	$(MAKE) --no-print-directory $(SIGNOFF_TOP_FINISH)
	$(MAKE) --no-print-directory $(SIGNOFF_SATURATE_TARGETS)
	$(MAKE) --no-print-directory clear-layout

# Sign-off of the four configurations, the ECOs' tests and the checks of the
# final top, flat timing of the saturating-counter ECO's top with the core
# reset's arcs timed, which must fail, and the output clear bench on the
# merger of releases 1.2 and 1.6, which must fail on them before the ECO
signoff-judge:
	@failed=""; \
	signoff run signoff/gdr_chain.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/gdr_chain || failed="$$failed gdr_chain"; \
	signoff run signoff/gdr_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/gdr_top || failed="$$failed gdr_top"; \
	signoff run signoff/gdr_top_saturate.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/gdr_top_saturate \
	  || failed="$$failed gdr_top_saturate"; \
	signoff run signoff/gdr_top_saturate_clear.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/gdr_top_saturate_clear \
	  || failed="$$failed gdr_top_saturate_clear"; \
	$(MAKE) --no-print-directory eco-tests || failed="$$failed eco-tests"; \
	$(MAKE) --no-print-directory clear-checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory clear-before || failed="$$failed clear-before"; \
	$(MAKE) --no-print-directory clear-bench clear-bench-bad || failed="$$failed clear-bench"; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; \
	echo "signoff passed"

signoff:
	$(MAKE) --no-print-directory signoff-layout
	$(MAKE) --no-print-directory signoff-judge
