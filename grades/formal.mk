# Merger arbitration proofs of the grade

GRADE_FORMAL_BUILD := $(GRADE_BUILD)/formal
GRADE_ARBITER := $(GRADE_DIR)/arbiter_miter.sv
GRADE_ARBITER_BROKEN := $(GRADE_FORMAL_BUILD)/broken/arbiter_miter.sv
GRADE_ARBITER_CASE := merger_fixed_priority
# The proofs' configuration names release 1.3's folders; each grade runs a copy
# with its own sources, its own broken copy and the miter by full path
GRADE_ARBITER_SBY := $(GRADE_FORMAL_BUILD)/arbiter.sby
define grade_arbiter_sby
	mkdir -p $(GRADE_FORMAL_BUILD); \
	sed -e 's#^\.\./\.\./build/grade100/src/#$(CURDIR)/$(GRADE_SRC)/#' \
	  -e 's#^copies: arbiter_miter\.sv$$#copies: $(CURDIR)/$(GRADE_ARBITER)#' \
	  -e 's#^broken: \.\./\.\./build/grade100/formal/#broken: $(CURDIR)/$(GRADE_FORMAL_BUILD)/#' \
	  $(GRADE_DIR)/arbiter.sby > $(GRADE_ARBITER_SBY); \
	if grep -n '\.\./\.\./build\|^copies: arbiter' $(GRADE_ARBITER_SBY); then \
	  echo "FAIL $(GRADE_ARBITER_SBY): a path above is not this grade's"; exit 1; \
	fi
endef

.PHONY: grade-formal grade-formal-bad grade-formal-counters

# Compare a copied arbitration with its merger: $(call grade_arbiter_copy,MITER,MODULE,MERGER,STOP,SKIPPED,OUT,START)
# The copy's declarations must be lines of the merger, and its logic the merger's lines from the
# line that holds START up to the line that holds STOP, less the line that holds SKIPPED.
define grade_arbiter_copy
	mkdir -p $(6); \
	awk '$$0 == "module $(2)" {inside = 1} inside && /^endmodule/ {inside = 0} inside' $(1) > $(6)/$(2).sv; \
	grep '^  logic .*;$$' $(6)/$(2).sv > $(6)/$(2).declarations || true; \
	awk 'index($$0, "$(7)") {inside = 1} inside' $(6)/$(2).sv > $(6)/$(2).copy; \
	awk -v stop='$(4)' -v skipped='$(5)' 'index($$0, "$(7)") {inside = 1} \
	  inside && index($$0, stop) {exit} inside && !(skipped != "" && index($$0, skipped))' $(3) > $(6)/$(2).merger; \
	if [ ! -s $(6)/$(2).declarations ] || [ ! -s $(6)/$(2).copy ] || [ ! -s $(6)/$(2).merger ]; then \
	  echo "FAIL $(2): no arbitration found in $(1) or $(3)"; exit 1; \
	fi; \
	while IFS= read -r line; do \
	  grep -Fxq -- "$$line" $(3) || { echo "FAIL $(2): declaration not in $(3): $$line"; exit 1; }; \
	done < $(6)/$(2).declarations; \
	diff -u $(6)/$(2).merger $(6)/$(2).copy > $(6)/$(2).diff \
	  || { head -n 20 $(6)/$(2).diff; echo "FAIL $(2): the copy differs from $(3)"; exit 1; }; \
	echo "ok   $(2): $$(wc -l < $(6)/$(2).copy) lines of logic and $$(wc -l < $(6)/$(2).declarations) declarations as in $(3)"
endef

# Each copy against its merger: $(call GRADE_RELEASED_COPY,MITER,OUT)
# Release 1.4 words the search's first comment afresh, so its copy starts at the next line.
GRADE_COPY_START := // pick the first head
GRADE_RELEASED_COPY = $(call grade_arbiter_copy,$(1),gdr_arbiter_released,rtl/gdr_merger.sv,// output register,assign output_open = !out_valid || out_ready;,$(2),// pick the first head)
GRADE_GRADE_COPY = $(call grade_arbiter_copy,$(1),gdr_arbiter_grade,$(GRADE_SRC)/rtl/gdr_merger.sv,// The one-hot grant selects the word,,$(2),$(GRADE_COPY_START))

# Both proofs on the copies, after the copies are compared with both mergers
# A task passes only on a full proof, so a time-out or an unknown result fails.
grade-formal: grade-sources
	@echo "== grade formal: arbitration copies"
	@$(call GRADE_RELEASED_COPY,$(GRADE_ARBITER),$(GRADE_FORMAL_BUILD)/copies)
	@$(call GRADE_GRADE_COPY,$(GRADE_ARBITER),$(GRADE_FORMAL_BUILD)/copies)
	@echo "== grade formal: equal arbitration and round-robin order"
	@$(call grade_arbiter_sby)
	@(cd $(GRADE_DIR) && sby -f -j 2 --prefix $(CURDIR)/$(GRADE_FORMAL_BUILD)/arbiter $(CURDIR)/$(GRADE_ARBITER_SBY) equal order) \
	  > $(GRADE_FORMAL_BUILD)/arbiter.log 2>&1; status=$$?; \
	grep 'DONE' $(GRADE_FORMAL_BUILD)/arbiter.log; \
	if [ $$status -eq 0 ] && grep -q 'arbiter_equal\] DONE (PASS, rc=0)' $(GRADE_FORMAL_BUILD)/arbiter.log \
	  && grep -q 'arbiter_order\] DONE (PASS, rc=0)' $(GRADE_FORMAL_BUILD)/arbiter.log; then \
	  echo "grade-formal: PASS"; \
	else grep 'failed assertion\|ERROR\|TIMEOUT\|UNKNOWN' $(GRADE_FORMAL_BUILD)/arbiter.log | head -n 10; \
	  echo "grade-formal: FAIL"; exit 1; fi

# A fixed-priority grade arbiter must fail the copy check, the miter at the grant only and the order
# at the round-robin rule only
grade-formal-bad: grade-sources
	@echo "== grade formal-bad: a fixed-priority grade arbiter must fail"
	@mkdir -p $(dir $(GRADE_ARBITER_BROKEN))
	@sed -f tests/cases/$(GRADE_ARBITER_CASE).sed $(GRADE_ARBITER) > $(GRADE_ARBITER_BROKEN)
	@if cmp -s $(GRADE_ARBITER) $(GRADE_ARBITER_BROKEN); then \
	  echo "FAIL $(GRADE_ARBITER_CASE): the edit changed nothing"; exit 1; fi
	@if ( $(call GRADE_GRADE_COPY,$(GRADE_ARBITER_BROKEN),$(GRADE_FORMAL_BUILD)/broken/copies) ) \
	  > $(GRADE_FORMAL_BUILD)/broken/copies.log 2>&1; then \
	  echo "FAIL $(GRADE_ARBITER_CASE): the copy check passed on an edited copy"; exit 1; \
	elif grep -q '^FAIL gdr_arbiter_grade: the copy differs' $(GRADE_FORMAL_BUILD)/broken/copies.log; then \
	  echo "ok   $(GRADE_ARBITER_CASE): $$(tail -n 1 $(GRADE_FORMAL_BUILD)/broken/copies.log)"; \
	else cat $(GRADE_FORMAL_BUILD)/broken/copies.log; \
	  echo "FAIL $(GRADE_ARBITER_CASE): the copy check failed, but not on the difference"; exit 1; fi
	@$(call grade_arbiter_sby)
	@(cd $(GRADE_DIR) && sby -f -j 2 --prefix $(CURDIR)/$(GRADE_FORMAL_BUILD)/arbiter $(CURDIR)/$(GRADE_ARBITER_SBY) equal_broken order_broken) \
	  > $(GRADE_FORMAL_BUILD)/broken.log 2>&1; \
	grep 'DONE\|failed assertion .* step' $(GRADE_FORMAL_BUILD)/broken.log; \
	equal=$$(grep 'arbiter_equal_broken\] summary: *failed assertion' $(GRADE_FORMAL_BUILD)/broken.log); \
	order=$$(grep 'arbiter_order_broken\] summary: *failed assertion' $(GRADE_FORMAL_BUILD)/broken.log); \
	if grep -q 'arbiter_equal_broken\] DONE (FAIL' $(GRADE_FORMAL_BUILD)/broken.log \
	  && grep -q 'arbiter_order_broken\] DONE (FAIL' $(GRADE_FORMAL_BUILD)/broken.log \
	  && echo "$$equal" | grep -q '\.same_sector ' && ! echo "$$equal" | grep -qv '\.same_sector \|\.same_pop ' \
	  && echo "$$order" | grep -q '\.round_robin ' && ! echo "$$order" | grep -qv '\.round_robin '; then \
	  echo "grade-formal-bad: failed as it must"; \
	else echo "grade-formal-bad: the fixed-priority arbiter was not caught by the grant and order properties alone"; exit 1; fi

# The saturation proof and its cover run on the grade's counters
grade-formal-counters: grade-sources
	@echo "== grade formal: saturating counters"
	@mkdir -p $(GRADE_FORMAL_BUILD)
	@(cd eco/saturate && sby -f -j 2 --prefix $(CURDIR)/$(GRADE_FORMAL_BUILD)/counters counters.sby grade_saturate grade_reach) \
	  > $(GRADE_FORMAL_BUILD)/counters.log 2>&1; status=$$?; \
	grep 'DONE' $(GRADE_FORMAL_BUILD)/counters.log; \
	if [ $$status -eq 0 ] && grep -q 'counters_grade_saturate\] DONE (PASS' $(GRADE_FORMAL_BUILD)/counters.log \
	  && grep -q 'counters_grade_reach\] DONE (PASS' $(GRADE_FORMAL_BUILD)/counters.log; then \
	  echo "grade-formal-counters: PASS"; \
	else grep 'failed\|unreached\|ERROR' $(GRADE_FORMAL_BUILD)/counters.log | head -n 10; \
	  echo "grade-formal-counters: FAIL"; exit 1; fi
