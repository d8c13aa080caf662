# Metal-only change on a routed top

# The patched DEF has the spare cells reconnected. Its changed nets, listed one a
# line, are routed on met1 to met3 while every other net is held as a special
# net, and their wiring is then copied into the patched DEF.
METAL_ECO_BUILD ?= build/metal_eco
METAL_ECO_PATCHED ?= $(METAL_ECO_BUILD)/patched.def
METAL_ECO_NETS ?= $(METAL_ECO_BUILD)/changed_nets.txt
METAL_ECO_OUT ?= $(METAL_ECO_BUILD)/final.def
METAL_ECO_ALLOWED ?= li1 mcon met1 via met2 via2 met3
# The routed DEF before the change: a changed net that only gains pins and runs
# outside the allowed layers keeps its wiring and gets a branch to its new pins
METAL_ECO_BASE ?=
# Settings of the top's scripts, such as FLOW_ROOT for a grade's folders
METAL_ECO_FLOW_ENV ?=
METAL_ECO_SCRATCH := $(METAL_ECO_BUILD)/scratch.def
METAL_ECO_ROUTED := $(METAL_ECO_BUILD)/routed_scratch.def
METAL_ECO_ROUTE_NETS := $(METAL_ECO_BUILD)/route_nets.txt
METAL_ECO_LOGS := $(METAL_ECO_BUILD)/logs
METAL_ECO_REPORTS := $(METAL_ECO_BUILD)/reports

.PHONY: eco-hold eco-route-scratch eco-splice eco-check test-metal-eco test-metal-eco-bad test-eco-map

eco-hold: $(METAL_ECO_SCRATCH)
eco-route-scratch: $(METAL_ECO_ROUTED)
eco-splice: $(METAL_ECO_OUT)

# Hold every other net as a special net
$(METAL_ECO_SCRATCH): $(METAL_ECO_PATCHED) $(METAL_ECO_NETS) scripts/eco_hold_nets.py scripts/def_wiring.py
	@mkdir -p $(METAL_ECO_LOGS)
	@echo "== metal eco: hold"
	@start=$$(date +%s); \
	python3 scripts/eco_hold_nets.py --def $(METAL_ECO_PATCHED) --nets $(METAL_ECO_NETS) --tech-lef $(TECH_LEF) \
	  --allowed-layers "$(METAL_ECO_ALLOWED)" $(if $(METAL_ECO_BASE),--base $(METAL_ECO_BASE)) \
	  --route-nets $(METAL_ECO_ROUTE_NETS) --out $@ | tee $(METAL_ECO_LOGS)/hold.log || exit 1; \
	echo "metal eco hold took $$(( $$(date +%s) - start )) s" | tee -a $(METAL_ECO_LOGS)/runtimes.txt

# Route the changed nets in the scratch DEF
$(METAL_ECO_ROUTED): $(METAL_ECO_SCRATCH) $(METAL_ECO_NETS) $(TOP_FLOW)/eco_route.tcl $(TOP_SETUP) $(PNR_HOOKS)
	@mkdir -p $(METAL_ECO_LOGS) $(METAL_ECO_REPORTS)
	@echo "== metal eco: route"
	@start=$$(date +%s); \
	$(METAL_ECO_FLOW_ENV) METAL_ECO_SCRATCH=$(METAL_ECO_SCRATCH) METAL_ECO_NETS=$(METAL_ECO_ROUTE_NETS) \
	METAL_ECO_ROUTED=$@ METAL_ECO_REPORTS=$(METAL_ECO_REPORTS) PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR) -log $(METAL_ECO_LOGS)/route.log $(TOP_FLOW)/eco_route.tcl > /dev/null; status=$$?; \
	grep "^eco_route" $(METAL_ECO_LOGS)/route.log; \
	echo "metal eco route took $$(( $$(date +%s) - start )) s" | tee -a $(METAL_ECO_LOGS)/runtimes.txt; \
	if [ $$status -ne 0 ]; then tail -n 20 $(METAL_ECO_LOGS)/route.log; rm -f $@; exit 1; fi

# Copy the new wiring into the patched DEF
$(METAL_ECO_OUT): $(METAL_ECO_ROUTED) $(METAL_ECO_PATCHED) $(METAL_ECO_NETS) scripts/eco_splice.py scripts/def_wiring.py
	@mkdir -p $(METAL_ECO_LOGS)
	@echo "== metal eco: splice"
	@start=$$(date +%s); \
	python3 scripts/eco_splice.py --patched $(METAL_ECO_PATCHED) --routed $(METAL_ECO_ROUTED) --nets $(METAL_ECO_NETS) \
	  --tech-lef $(TECH_LEF) --allowed-layers "$(METAL_ECO_ALLOWED)" --out $@ | tee $(METAL_ECO_LOGS)/splice.log || exit 1; \
	echo "metal eco splice took $$(( $$(date +%s) - start )) s" | tee -a $(METAL_ECO_LOGS)/runtimes.txt

# Check the routed DEF: no antenna violation, no wiring fault, and where a report
# of the base is given, exactly its violations. The changed nets that break the
# antenna rule are listed in reports/antenna_nets.txt.
METAL_ECO_CHECK_BASE ?=

eco-check: $(METAL_ECO_OUT) $(TOP_FLOW)/eco_check.tcl $(PNR_HOOKS)
	@mkdir -p $(METAL_ECO_LOGS) $(METAL_ECO_REPORTS)
	@echo "== metal eco: check"
	@$(METAL_ECO_FLOW_ENV) METAL_ECO_CHECK_DEF=$(METAL_ECO_OUT) METAL_ECO_CHECK_REPORT=$(METAL_ECO_REPORTS)/check.rpt \
	METAL_ECO_NETS=$(METAL_ECO_NETS) METAL_ECO_ANTENNA_NETS=$(METAL_ECO_REPORTS)/antenna_nets.txt \
	METAL_ECO_CHECK_BASE=$(METAL_ECO_CHECK_BASE) PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR) -log $(METAL_ECO_LOGS)/check.log $(TOP_FLOW)/eco_check.tcl > /dev/null; status=$$?; \
	grep "^eco_check" $(METAL_ECO_LOGS)/check.log; exit $$status

# Test on a routed top
# A few nets routed on met1 to met3 alone lose their wiring, which stands in for
# the change, and are routed again with every other net held. The routed DEF
# must keep every other net's wiring and every shape on the frozen layers.
METAL_ECO_TEST_BASE ?= build/gdr_top_100_lp/final.def
METAL_ECO_TEST := build/metal_eco/test
METAL_ECO_TEST_NETS ?= 8
METAL_ECO_TEST_SEED ?= 1
METAL_ECO_TEST_VARS := METAL_ECO_BUILD=$(METAL_ECO_TEST) METAL_ECO_PATCHED=$(METAL_ECO_TEST)/patched.def \
  METAL_ECO_NETS=$(METAL_ECO_TEST)/changed_nets.txt METAL_ECO_OUT=$(METAL_ECO_TEST)/final.def

# Run a step of the test and note its time: $(call metal_eco_step,NAME,COMMAND)
define metal_eco_step
	@echo "== metal eco test: $(1)"
	@start=$$(date +%s); \
	$(2) || { echo "FAIL metal eco test: $(1)"; exit 1; }; \
	echo "metal eco test $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(METAL_ECO_TEST)/logs/runtimes.txt
endef

# The router's check of a DEF, against the base's violations where given: $(call metal_eco_check,DEF,NAME,BASE_REPORT)
metal_eco_check = ( $(METAL_ECO_FLOW_ENV) METAL_ECO_CHECK_DEF=$(1) METAL_ECO_CHECK_REPORT=$(METAL_ECO_TEST)/reports/check_$(2).rpt \
  METAL_ECO_CHECK_BASE=$(3) PNR_HOOKS=$(PNR_HOOKS) $(PNR) -log $(METAL_ECO_TEST)/logs/check_$(2).log $(TOP_FLOW)/eco_check.tcl > /dev/null; \
  status=$$?; grep "^eco_check" $(METAL_ECO_TEST)/logs/check_$(2).log; test $$status -eq 0 )

test-metal-eco:
	@test -f $(METAL_ECO_TEST_BASE) || { echo "no $(METAL_ECO_TEST_BASE): set METAL_ECO_TEST_BASE to a routed top"; exit 1; }
	@rm -rf $(METAL_ECO_TEST)
	@mkdir -p $(METAL_ECO_TEST)/logs $(METAL_ECO_TEST)/reports
	$(call metal_eco_step,copy,cp $(METAL_ECO_TEST_BASE) $(METAL_ECO_TEST)/base.def)
	$(call metal_eco_step,cut,python3 scripts/eco_test_case.py --def $(METAL_ECO_TEST)/base.def --tech-lef $(TECH_LEF) \
	  --count $(METAL_ECO_TEST_NETS) --seed $(METAL_ECO_TEST_SEED) \
	  --out-nets $(METAL_ECO_TEST)/changed_nets.txt --out-def $(METAL_ECO_TEST)/patched.def)
	@$(MAKE) --no-print-directory eco-splice $(METAL_ECO_TEST_VARS)
	$(call metal_eco_step,held shapes,python3 scripts/eco_held_check.py --patched $(METAL_ECO_TEST)/patched.def \
	  --routed $(METAL_ECO_TEST)/routed_scratch.def --nets $(METAL_ECO_TEST)/changed_nets.txt --tech-lef $(TECH_LEF))
	$(call metal_eco_step,compare,python3 scripts/eco_compare.py --base $(METAL_ECO_TEST)/base.def \
	  --result $(METAL_ECO_TEST)/final.def --nets $(METAL_ECO_TEST)/changed_nets.txt --tech-lef $(TECH_LEF))
	$(call metal_eco_step,router check,$(call metal_eco_check,$(METAL_ECO_TEST)/base.def,base,) && \
	  $(call metal_eco_check,$(METAL_ECO_TEST)/final.def,final,$(METAL_ECO_TEST)/reports/check_base.rpt))
	@test -f $(LAYER_MAP_LYT) || { echo "no $(LAYER_MAP_LYT): set FLOW_HOME"; exit 1; }
	$(call metal_eco_step,gds,for name in base final; do \
	  klayout -zz -r scripts/stream_gds.py -rd def=$(METAL_ECO_TEST)/$$name.def -rd lyt=$(LAYER_MAP_LYT) \
	    -rd lefs="$(TOP_GDS_LEFS)" -rd cell_gds="$(TOP_GDS_CELLS)" -rd out=$(METAL_ECO_TEST)/$$name.gds \
	    > $(METAL_ECO_TEST)/logs/gds_$$name.log 2>&1 & \
	done; wait && grep -h "^stream_gds: wrote" $(METAL_ECO_TEST)/logs/gds_*.log && \
	test -f $(METAL_ECO_TEST)/base.gds -a -f $(METAL_ECO_TEST)/final.gds)
	$(call metal_eco_step,gds compare,python3 scripts/gds_compare.py --base $(METAL_ECO_TEST)/base.gds \
	  --result $(METAL_ECO_TEST)/final.gds)
	@$(MAKE) --no-print-directory test-metal-eco-bad
	@echo "metal eco test passed"

# Each check must stop on a bad input, for the reason given: $(call metal_eco_bad,NAME,COMMAND,PATTERN)
METAL_ECO_BAD := $(METAL_ECO_TEST)/bad
define metal_eco_bad
	@if ( $(2) ) > $(METAL_ECO_BAD)/$(1).log 2>&1; then \
	  echo "FAIL $(1): the check passed on a bad input"; exit 1; \
	elif grep -Eq "$(3)" $(METAL_ECO_BAD)/$(1).log; then \
	  echo "ok   $(1): $$(grep -Em1 "$(3)" $(METAL_ECO_BAD)/$(1).log | cut -c1-120)"; \
	else \
	  echo "FAIL $(1): stopped, but not on '$(3)' (see $(METAL_ECO_BAD)/$(1).log)"; exit 1; \
	fi
endef

METAL_ECO_BAD_CHECK = $(call metal_eco_check,$(METAL_ECO_BAD)/moved_cell.def,moved_cell,$(METAL_ECO_TEST)/reports/check_base.rpt)
METAL_ECO_BAD_GDS = klayout -zz -r scripts/stream_gds.py -rd def=$(METAL_ECO_BAD)/moved_met4_wire.def \
  -rd lyt=$(LAYER_MAP_LYT) -rd lefs="$(TOP_GDS_LEFS)" -rd cell_gds="$(TOP_GDS_CELLS)" \
  -rd out=$(METAL_ECO_BAD)/moved_met4_wire.gds > /dev/null && python3 scripts/gds_compare.py \
  --base $(METAL_ECO_TEST)/base.gds --result $(METAL_ECO_BAD)/moved_met4_wire.gds --layers met4 --frozen met4

# A changed net on met4, a moved cell, a held wire read longer, a met4 wire of
# another net moved
test-metal-eco-bad:
	@for file in base.def patched.def changed_nets.txt routed_scratch.def final.def base.gds reports/check_base.rpt; do \
	  test -f $(METAL_ECO_TEST)/$$file || { echo "no $(METAL_ECO_TEST)/$$file: run make test-metal-eco"; exit 1; }; \
	done
	@rm -rf $(METAL_ECO_BAD)
	@mkdir -p $(METAL_ECO_BAD)
	@python3 scripts/eco_test_case.py --def $(METAL_ECO_TEST)/base.def --tech-lef $(TECH_LEF) --high \
	  --out-nets $(METAL_ECO_BAD)/high_net.txt
	@python3 scripts/eco_break.py --kind moved_cell --def $(METAL_ECO_TEST)/routed_scratch.def \
	  --out $(METAL_ECO_BAD)/moved_cell_scratch.def
	@python3 scripts/eco_break.py --kind moved_cell --def $(METAL_ECO_TEST)/final.def --out $(METAL_ECO_BAD)/moved_cell.def
	@python3 scripts/eco_break.py --kind moved_held_met4 --def $(METAL_ECO_TEST)/routed_scratch.def \
	  --out $(METAL_ECO_BAD)/moved_held_met4.def
	@python3 scripts/eco_break.py --kind moved_met4_wire --def $(METAL_ECO_TEST)/final.def \
	  --out $(METAL_ECO_BAD)/moved_met4_wire.def
	$(call metal_eco_bad,hold_met4_net,python3 scripts/eco_hold_nets.py --def $(METAL_ECO_TEST)/base.def \
	  --nets $(METAL_ECO_BAD)/high_net.txt --tech-lef $(TECH_LEF) --out $(METAL_ECO_BAD)/scratch.def,^FAIL net .*met4)
	$(call metal_eco_bad,splice_moved_cell,python3 scripts/eco_splice.py --patched $(METAL_ECO_TEST)/patched.def \
	  --routed $(METAL_ECO_BAD)/moved_cell_scratch.def --nets $(METAL_ECO_TEST)/changed_nets.txt --tech-lef $(TECH_LEF) \
	  --out $(METAL_ECO_BAD)/spliced.def,^FAIL COMPONENTS .* differs)
	$(call metal_eco_bad,held_check_longer_wire,python3 scripts/eco_held_check.py --patched $(METAL_ECO_TEST)/patched.def \
	  --routed $(METAL_ECO_BAD)/moved_held_met4.def --nets $(METAL_ECO_TEST)/changed_nets.txt --tech-lef $(TECH_LEF),met4: .*XOR area [0-9.]*[1-9])
	$(call metal_eco_bad,compare_moved_met4,python3 scripts/eco_compare.py --base $(METAL_ECO_TEST)/base.def \
	  --result $(METAL_ECO_BAD)/moved_met4_wire.def --nets $(METAL_ECO_TEST)/changed_nets.txt --tech-lef $(TECH_LEF),^FAIL met4:)
	$(call metal_eco_bad,router_check_moved_cell,$(METAL_ECO_BAD_CHECK),FAIL the violations differ)
	$(call metal_eco_bad,gds_moved_met4,$(METAL_ECO_BAD_GDS),^FAIL gds_compare: frozen layers differ: met4)
	@echo "6 bad cases stopped"

# The mapping script on a small change: the search passes and puts both flops
# behind one gate, and the check stops
# a mapping with a cell too far from its nets, a weak cell driving too much
# wire, or a cell on a spare of another kind or on a spare taken twice
ECO_MAP_PYTHON ?= $(or $(PYTHON_EXE),python3)
ECO_MAP_TEST := build/metal_eco/map_test
ECO_MAP_CASE := tests/cases/eco_map_small.json

define eco_map_bad
	@if $(ECO_MAP_PYTHON) scripts/eco_map.py $(ECO_MAP_CASE) --assignment tests/cases/eco_map_$(1).txt \
	  --out $(ECO_MAP_TEST)/$(1).txt --report $(ECO_MAP_TEST)/$(1).rpt > $(ECO_MAP_TEST)/$(1).log 2>&1; then \
	  echo "FAIL eco_map_$(1): the mapping passed"; exit 1; \
	elif grep -Eq "$(2)" $(ECO_MAP_TEST)/$(1).log; then \
	  echo "ok   eco_map_$(1): $$(grep -Em1 "$(2)" $(ECO_MAP_TEST)/$(1).log)"; \
	else \
	  echo "FAIL eco_map_$(1): failed, but not on '$(2)' (see $(ECO_MAP_TEST)/$(1).log)"; exit 1; \
	fi
endef

test-eco-map: scripts/eco_map.py $(ECO_MAP_CASE)
	@rm -rf $(ECO_MAP_TEST)
	@mkdir -p $(ECO_MAP_TEST)
	@$(ECO_MAP_PYTHON) scripts/eco_map.py $(ECO_MAP_CASE) --out $(ECO_MAP_TEST)/search.txt \
	  --report $(ECO_MAP_TEST)/search.rpt > $(ECO_MAP_TEST)/search.log 2>&1 \
	  || { cat $(ECO_MAP_TEST)/search.log; echo "FAIL eco_map_search: no mapping within the limits"; exit 1; }
	@echo "ok   eco_map_search: $$(grep '^eco map: [0-9]' $(ECO_MAP_TEST)/search.log)"
	@grep -q '^eco map: groups opened: 1 (gate_0)$$' $(ECO_MAP_TEST)/search.log \
	  || { cat $(ECO_MAP_TEST)/search.log; echo "FAIL eco_map_groups: both flops fit behind gate_0, but the search opened more"; exit 1; }
	@echo "ok   eco_map_groups: $$(grep '^eco map: groups' $(ECO_MAP_TEST)/search.log)"
	$(call eco_map_bad,far,FAULT combine on spare_3_nor2_0 lies 390.0 um)
	$(call eco_map_bad,weak_drive,FAULT combine on spare_1_nor2_0 drives 70.0 um of wire)
	$(call eco_map_bad,kind,FAULT spare_1_inv_0 takes drive and invert)
	@echo "eco map test passed"
