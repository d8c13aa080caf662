# Sector input proofs of release 1.4

LP_INPUT_BUILD := $(LP_BUILD)/formal/input
LP_INPUT_RELEASED := $(LP_INPUT_BUILD)/gdr_sector_input_released.sv
LP_INPUT_BROKEN := $(LP_INPUT_BUILD)/broken/gdr_sector_input.sv
LP_INPUT_CASE := input_gate_enabled_by_eoe

.PHONY: lp-formal-input lp-formal-input-bad

# Rename release 1.3's sector input, so that both releases can be read in one miter
# The copy must differ from its source in the module line alone.
define lp_input_released
	@mkdir -p $(LP_INPUT_BUILD)
	@sed 's/^module gdr_sector_input (/module gdr_sector_input_released (/' $(GRADE_SRC)/rtl/gdr_sector_input.sv \
	  > $(LP_INPUT_RELEASED)
	@changed=$$(diff $(GRADE_SRC)/rtl/gdr_sector_input.sv $(LP_INPUT_RELEASED) | grep -c '^[<>]'); \
	if [ "$$changed" -ne 2 ] || ! grep -q '^module gdr_sector_input_released ($$' $(LP_INPUT_RELEASED); then \
	  echo "FAIL release 1.3's sector input: the module was not renamed ($$changed lines changed)"; exit 1; fi
	@echo "ok   release 1.3's sector input renamed to gdr_sector_input_released"
endef

# Both proofs
# A task passes only on a full proof, so a time-out, an error or an unknown result fails.
lp-formal-input: grade-sources lp-sources
	$(lp_input_released)
	@echo "== lp formal: equal sector inputs and the gated word register"
	@(cd $(LP_DIR) && sby -f -j 2 --prefix $(CURDIR)/$(LP_INPUT_BUILD)/input input.sby equal gate) \
	  > $(LP_INPUT_BUILD)/input.log 2>&1; status=$$?; \
	grep 'DONE' $(LP_INPUT_BUILD)/input.log; \
	if [ $$status -eq 0 ] && grep -q 'input_equal\] DONE (PASS, rc=0)' $(LP_INPUT_BUILD)/input.log \
	  && grep -q 'input_gate\] DONE (PASS, rc=0)' $(LP_INPUT_BUILD)/input.log; then \
	  echo "lp-formal-input: PASS"; \
	else grep 'failed assertion\|ERROR\|TIMEOUT\|UNKNOWN' $(LP_INPUT_BUILD)/input.log | head -n 10; \
	  echo "lp-formal-input: FAIL"; exit 1; fi

# A word register gated by the end-of-event bit must fail the miter at the word only and the
# gate property
lp-formal-input-bad: grade-sources lp-sources
	$(lp_input_released)
	@echo "== lp formal-bad: a word register gated by the end-of-event bit must fail"
	@mkdir -p $(dir $(LP_INPUT_BROKEN))
	@sed -f tests/cases/$(LP_INPUT_CASE).sed $(LP_BUILD)/src/rtl/gdr_sector_input.sv > $(LP_INPUT_BROKEN)
	@if cmp -s $(LP_BUILD)/src/rtl/gdr_sector_input.sv $(LP_INPUT_BROKEN); then \
	  echo "FAIL $(LP_INPUT_CASE): the edit changed nothing"; exit 1; fi
	@(cd $(LP_DIR) && sby -f -j 2 --prefix $(CURDIR)/$(LP_INPUT_BUILD)/input input.sby equal_broken gate_broken) \
	  > $(LP_INPUT_BUILD)/broken.log 2>&1; \
	grep 'DONE\|failed assertion .* step' $(LP_INPUT_BUILD)/broken.log; \
	equal=$$(grep 'input_equal_broken\] summary: *failed assertion' $(LP_INPUT_BUILD)/broken.log); \
	gate=$$(grep 'input_gate_broken\] summary: *failed assertion' $(LP_INPUT_BUILD)/broken.log); \
	if grep -q 'input_equal_broken\] DONE (FAIL' $(LP_INPUT_BUILD)/broken.log \
	  && grep -q 'input_gate_broken\] DONE (FAIL' $(LP_INPUT_BUILD)/broken.log \
	  && echo "$$equal" | grep -q '\.same_word ' && ! echo "$$equal" | grep -qv '\.same_word ' \
	  && echo "$$gate" | grep -q '\.word_held ' && ! echo "$$gate" | grep -qv '\.word_held '; then \
	  echo "lp-formal-input-bad: failed as it must"; \
	else echo "lp-formal-input-bad: the gate on the end-of-event bit was not caught by the word properties alone"; exit 1; fi
