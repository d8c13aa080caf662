# Hand-off views of both levels

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
TOP_VIEWS := $(TOP_BUILD)/views
VIEWS_PYTHON := $(or $(PYTHON_EXE),python3)

# The tops that are handed off, those of releases 1.2, 1.6 and 1.8 with their
# kept-track outputs cleared at a clock edge: make handoff, mo-handoff and
# deep-r2-handoff. An ECO's sessions run on a folder whose build/gdr_top is
# the ECO's build.
HANDOFF_KEPT := gdr_top_saturate_clear gdr_top_100_mo_clear gdr_top_deep_r2_clear
HANDOFF_TOP ?= gdr_top_saturate_clear
HANDOFF_TOP_BUILD := build/$(HANDOFF_TOP)
HANDOFF_TOP_VIEWS := $(HANDOFF_TOP_BUILD)/views
HANDOFF_ROOT = $(HANDOFF_ROOT_$(HANDOFF_TOP))
HANDOFF_ROOT_gdr_top_saturate_clear = $(CURDIR)/$(CLEAR_ROOT)
HANDOFF_VIEWS_TARGET_gdr_top_saturate_clear := clear-views
HANDOFF_PREPARE_gdr_top_saturate_clear := clear-root
# Releases 1.6 and 1.8 on release 1.5's partition, each with the grade's
# variables set to its own
HANDOFF_ROOT_gdr_top_100_mo_clear = $(CURDIR)/$(GRADE_ROOT)
HANDOFF_VIEWS_TARGET_gdr_top_100_mo_clear := grade-views
HANDOFF_PREPARE_gdr_top_100_mo_clear := grade-root
HANDOFF_ROOT_gdr_top_deep_r2_clear = $(CURDIR)/$(GRADE_ROOT)
HANDOFF_VIEWS_TARGET_gdr_top_deep_r2_clear := grade-views
HANDOFF_PREPARE_gdr_top_deep_r2_clear := grade-root
HANDOFF_CHAIN_SIGNOFF ?= gdr_chain
# The partition that is handed off, from its own build folder (gdr_chain_sp for release 1.5's
# layout). Its constraints session opens build/gdr_chain under its root, so another folder
# is linked there in a root of its own.
HANDOFF_CHAIN_BUILD ?= gdr_chain
HANDOFF_CHAIN_DIR := build/$(HANDOFF_CHAIN_BUILD)
HANDOFF_CHAIN_VIEWS := $(HANDOFF_CHAIN_DIR)/views
HANDOFF_CHAIN_OWN_ROOT := $(filter-out gdr_chain,$(HANDOFF_CHAIN_BUILD))
HANDOFF_CHAIN_ROOT := $(if $(HANDOFF_CHAIN_OWN_ROOT),$(CURDIR)/$(HANDOFF_WORK)/chain_root,$(CURDIR))

.PHONY: top-views-handoff handoff handoff-package check-views test-check-views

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

# Build both levels and their views, then package and check them
handoff: $(HANDOFF_CHAIN_VIEWS)/views.done $(HANDOFF_CHAIN_DIR)/final.gds $(HANDOFF_TOP_BUILD)/final.gds \
  $(HANDOFF_VIEWS_TARGET_$(HANDOFF_TOP))
	@$(MAKE) --no-print-directory handoff-package
	@$(MAKE) --no-print-directory check-views

# Package what the last build left, building nothing
# The constraints call a procedure of the sign-off installation for the mean clock
# arrival, so each level and mode is also written out resolved on its final layout.
# Views at tt go along where they exist.
HANDOFF_CORNERS := ss_100C_1v60 ff_n40C_1v95
HANDOFF_FILES = $(HANDOFF_TOP_BUILD)/final.gds $(HANDOFF_CHAIN_DIR)/final.gds \
  $(HANDOFF_TOP_VIEWS)/gdr_top.lef $(HANDOFF_CHAIN_VIEWS)/gdr_chain.lef $(HANDOFF_TOP_VIEWS)/gdr_top.v \
  $(HANDOFF_CHAIN_VIEWS)/gdr_chain.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHAIN_VIEWS)/gdr_chain_$(corner).lib $(HANDOFF_CHAIN_VIEWS)/gdr_chain_$(corner).spef \
    $(HANDOFF_TOP_VIEWS)/gdr_top_$(corner).lib $(HANDOFF_TOP_VIEWS)/gdr_top_$(corner).spef) \
  $(CHAIN_SDC_FUNC) $(CHAIN_SDC_SHIFT) $(CHAIN_SDC_CAPTURE) $(TOP_SDC) constraints/clear_arcs.sdc \
  constraints/core_reset_arcs.sdc doc/pin_order.csv

# Stop on a top whose kept-track outputs clear asynchronously at a core reset
handoff-package:
	@case " $(HANDOFF_KEPT) " in *" $(HANDOFF_TOP) "*) ;; \
	  *) echo "handoff: $(HANDOFF_TOP) is not handed off, only $(HANDOFF_KEPT)"; exit 1;; esac
	$(if $(HANDOFF_PREPARE_$(HANDOFF_TOP)),@$(MAKE) --no-print-directory $(HANDOFF_PREPARE_$(HANDOFF_TOP)))
	@for file in $(HANDOFF_FILES) $(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_CHAIN_DIR)/final.odb; do \
	  test -f $$file || { echo "handoff: no $$file"; exit 1; }; \
	done
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef \
	  $(HANDOFF)/sdc/source $(HANDOFF_WORK)/logs
	cp $(HANDOFF_TOP_BUILD)/final.gds $(HANDOFF)/gds/gdr_top.gds
	cp $(HANDOFF_CHAIN_DIR)/final.gds $(HANDOFF)/gds/gdr_chain.gds
	cp $(HANDOFF_TOP_VIEWS)/gdr_top.lef $(HANDOFF_CHAIN_VIEWS)/gdr_chain.lef $(HANDOFF)/lef/
	cp $(HANDOFF_TOP_VIEWS)/gdr_top_*.lib $(HANDOFF_CHAIN_VIEWS)/gdr_chain_*.lib $(HANDOFF)/lib/
	cp $(HANDOFF_TOP_VIEWS)/gdr_top.v $(HANDOFF_CHAIN_VIEWS)/gdr_chain.v $(HANDOFF)/netlist/
	cp $(HANDOFF_TOP_VIEWS)/gdr_top_*.spef $(HANDOFF_CHAIN_VIEWS)/gdr_chain_*.spef $(HANDOFF)/spef/
	cp $(CHAIN_SDC_FUNC) $(CHAIN_SDC_SHIFT) $(CHAIN_SDC_CAPTURE) $(TOP_SDC) constraints/clear_arcs.sdc \
	  constraints/core_reset_arcs.sdc $(HANDOFF)/sdc/source/
	cp doc/pin_order.csv $(HANDOFF)/
	$(if $(HANDOFF_CHAIN_OWN_ROOT),@mkdir -p $(HANDOFF_CHAIN_ROOT)/build)
	$(if $(HANDOFF_CHAIN_OWN_ROOT),@ln -sfn $(CURDIR)/constraints $(HANDOFF_CHAIN_ROOT)/constraints)
	$(if $(HANDOFF_CHAIN_OWN_ROOT),@ln -sfn $(CURDIR)/$(HANDOFF_CHAIN_DIR) $(HANDOFF_CHAIN_ROOT)/build/gdr_chain)
	@for level in gdr_chain gdr_top; do \
	  for mode in func shift capture; do \
	    echo "== $$level constraints, $$mode"; \
	    root=$(HANDOFF_CHAIN_ROOT); if [ $$level = gdr_top ]; then root=$(HANDOFF_ROOT); fi; \
	    FLOW_ROOT=$$root SDC_LEVEL=$$level SDC_MODE=$$mode SDC_OUT=$(HANDOFF)/sdc/$${level}_$$mode.sdc \
	      $(PNR) -log $(HANDOFF_WORK)/logs/sdc_$${level}_$$mode.log scripts/handoff_sdc.tcl > /dev/null \
	      || { tail -n 20 $(HANDOFF_WORK)/logs/sdc_$${level}_$$mode.log; echo "handoff: $$level $$mode constraints failed"; exit 1; }; \
	  done; \
	done

	@# List every file with its size and checksum
	@commit=$$(git rev-parse --short HEAD); \
	if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then commit="$$commit with local changes"; fi; \
	{ echo "Gustine-DR hand-off, written by make handoff at commit $$commit, top from $(HANDOFF_TOP_BUILD)$(if $(HANDOFF_CHAIN_OWN_ROOT), and partition from $(HANDOFF_CHAIN_DIR))"; \
	  echo "sha256 bytes file"; \
	  cd $(HANDOFF) && find . -type f ! -name MANIFEST | sed 's|^\./||' | LC_ALL=C sort | while read -r file; do \
	    echo "$$(sha256sum "$$file" | cut -d' ' -f1) $$(stat -c %s "$$file") $$file"; \
	  done; } > $(HANDOFF_WORK)/MANIFEST
	@mv $(HANDOFF_WORK)/MANIFEST $(HANDOFF)/MANIFEST
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/MANIFEST) - 2)) files in $(HANDOFF), listed in $(HANDOFF)/MANIFEST"

# The views against the layout and the routed timing
check-views:
	PNR="$(PNR)" $(VIEWS_PYTHON) scripts/check_views.py --handoff $(HANDOFF) --top $(HANDOFF_TOP) \
	  --top-root $(HANDOFF_ROOT) --chain-build $(HANDOFF_CHAIN_BUILD) --chain-signoff $(HANDOFF_CHAIN_SIGNOFF) \
	  --work $(HANDOFF_WORK)/check_views --report $(HANDOFF_WORK)/check_views.txt

# Each bad view must stop the check, for the reason given
VIEWS_TESTS := $(HANDOFF_WORK)/tests
VIEWS_BAD_CASES := \
  moved_pin:tests/cases/moved_pin.sed:lef/gdr_chain.lef:--chain-lef=:^FAIL.gdr_chain.LEF.pin.in_data.0. \
  fast_from_slow:tests/cases/fast_from_slow.sed:lib/gdr_chain_ss_100C_1v60.lib:--chain-lib=ff_n40C_1v95=:^FAIL.gdr_chain.*not.faster \
  top_fast_from_slow:tests/cases/top_fast_from_slow.sed:lib/gdr_top_ss_100C_1v60.lib:--top-lib=ff_n40C_1v95=:^FAIL.gdr_top.*not.faster \
  top_common_driver:tests/cases/top_common_driver.sed:sdc/source/gdr_top_common.sdc:--top-common-sdc=:^FAIL.gdr_top:.*without.its.set_driving_cell

test-check-views: tests/cases/moved_pin.sed tests/cases/fast_from_slow.sed tests/cases/top_fast_from_slow.sed \
  tests/cases/top_common_driver.sed
	@mkdir -p $(VIEWS_TESTS)
	@passed=0; failed=0; \
	for case in $(VIEWS_BAD_CASES); do \
	  IFS=: read name edit file option expected <<< "$$case"; \
	  bad=$(VIEWS_TESTS)/$$name.$${file##*.}; log=$(VIEWS_TESTS)/$$name.log; \
	  test -f $(HANDOFF)/$$file || { echo "FAIL $$name: no $(HANDOFF)/$$file, run make handoff first"; failed=$$((failed + 1)); continue; }; \
	  sed -f $$edit $(HANDOFF)/$$file > $$bad; \
	  if cmp -s $(HANDOFF)/$$file $$bad; then echo "FAIL $$name: the edit changed nothing"; failed=$$((failed + 1)); continue; fi; \
	  if PNR="$(PNR)" $(VIEWS_PYTHON) scripts/check_views.py --handoff $(HANDOFF) --top $(HANDOFF_TOP) \
	      --top-root $(HANDOFF_ROOT) --chain-build $(HANDOFF_CHAIN_BUILD) --work $(VIEWS_TESTS)/$$name \
	      --report $(VIEWS_TESTS)/$$name.txt "$$option$$bad" > $$log 2>&1; then \
	    echo "FAIL $$name: the check passed on a bad input"; failed=$$((failed + 1)); \
	  elif grep -Eq "$$expected" $$log; then \
	    echo "ok   $$name: stopped with '$$(grep -Em1 "$$expected" $$log | cut -c1-110)'"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$name: stopped, but not on '$$expected' (see $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
