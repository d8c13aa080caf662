# Sector input and replay proofs of release 1.4

LP_FORMAL_BUILD := $(LP_BUILD)/formal
LP_RELEASED_BUILD := build/grade$(GRADE)
LP_RELEASED_SRC := $(LP_RELEASED_BUILD)/src
LP_RELEASED_PATCHES := $(filter-out $(LP_DIR)/%,$(GRADE_PATCHES))
LP_INPUT_BUILD := $(LP_FORMAL_BUILD)/input
LP_INPUT_CASE := input_gate_enabled_by_eoe
LP_INPUT_EVENT_CASE := input_gate_event_on_word_eoe
LP_REPLAY_BUILD := $(LP_FORMAL_BUILD)/replay
LP_REPLAY_GAP_CASE := replay_gate_gap_without_eoe
LP_REPLAY_THRESHOLD_CASE := replay_gate_threshold_every_word

.PHONY: lp-released-sources lp-formal-input lp-formal-input-bad lp-formal-replay lp-formal-replay-bad

# Release 1.3's sources in their own folder
# Name the folder and patches here, because the grade's tests run with the grade's
# variables set to release 1.4's.
lp-released-sources:
	@$(MAKE) --no-print-directory grade-sources GRADE_BUILD=$(LP_RELEASED_BUILD) GRADE_PATCHES="$(LP_RELEASED_PATCHES)"

# Rename release 1.3's copy of a module, so that both releases can be read in one miter
# The copy must differ from its source in the module line alone, and the source must
# differ from release 1.4's.
# $(call lp_released,MODULE,FOLDER)
define lp_released
	@if grep -q '^$(LP_DIR)/' $(LP_RELEASED_SRC)/applied.txt \
	  || cmp -s $(LP_RELEASED_SRC)/rtl/$(1).sv $(LP_BUILD)/src/rtl/$(1).sv; then \
	  echo "FAIL release 1.3's $(1): $(LP_RELEASED_SRC) holds release 1.4's copy"; exit 1; fi
	@mkdir -p $(2)
	@sed 's/^module $(1) (/module $(1)_released (/' $(LP_RELEASED_SRC)/rtl/$(1).sv > $(2)/$(1)_released.sv
	@changed=$$(diff $(LP_RELEASED_SRC)/rtl/$(1).sv $(2)/$(1)_released.sv | grep -c '^[<>]'); \
	if [ "$$changed" -ne 2 ] || ! grep -q '^module $(1)_released ($$' $(2)/$(1)_released.sv; then \
	  echo "FAIL release 1.3's $(1): the module was not renamed ($$changed lines changed)"; exit 1; fi
	@echo "ok   release 1.3's $(1) renamed to $(1)_released"
endef

# Apply a case's edit to release 1.4's copy of a module
# $(call lp_broken,CASE,MODULE,FOLDER)
define lp_broken
	@mkdir -p $(3)
	@sed -f tests/cases/$(1).sed $(LP_BUILD)/src/rtl/$(2).sv > $(3)/$(2).sv
	@if cmp -s $(LP_BUILD)/src/rtl/$(2).sv $(3)/$(2).sv; then \
	  echo "FAIL $(1): the edit changed nothing"; exit 1; fi
endef

# Both proofs
# A task passes only on a full proof, so a time-out, an error or an unknown result fails.
lp-formal-input: lp-released-sources lp-sources
	$(call lp_released,gdr_sector_input,$(LP_INPUT_BUILD))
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
# gate property, and an event number gated by every end-of-event must fail the miter at the
# event number only.
lp-formal-input-bad: lp-released-sources lp-sources
	$(call lp_released,gdr_sector_input,$(LP_INPUT_BUILD))
	@echo "== lp formal-bad: gates on the wrong end-of-event must fail"
	$(call lp_broken,$(LP_INPUT_CASE),gdr_sector_input,$(LP_INPUT_BUILD)/broken)
	$(call lp_broken,$(LP_INPUT_EVENT_CASE),gdr_sector_input,$(LP_INPUT_BUILD)/broken_event)
	@(cd $(LP_DIR) && sby -f -j 3 --prefix $(CURDIR)/$(LP_INPUT_BUILD)/input input.sby \
	  equal_broken gate_broken equal_event_broken) > $(LP_INPUT_BUILD)/broken.log 2>&1; \
	grep 'DONE\|failed assertion .* step' $(LP_INPUT_BUILD)/broken.log; \
	equal=$$(grep 'input_equal_broken\] summary: *failed assertion' $(LP_INPUT_BUILD)/broken.log); \
	gate=$$(grep 'input_gate_broken\] summary: *failed assertion' $(LP_INPUT_BUILD)/broken.log); \
	event=$$(grep 'input_equal_event_broken\] summary: *failed assertion' $(LP_INPUT_BUILD)/broken.log); \
	if grep -q 'input_equal_broken\] DONE (FAIL' $(LP_INPUT_BUILD)/broken.log \
	  && grep -q 'input_gate_broken\] DONE (FAIL' $(LP_INPUT_BUILD)/broken.log \
	  && echo "$$equal" | grep -q '\.same_word ' && ! echo "$$equal" | grep -qv '\.same_word ' \
	  && echo "$$gate" | grep -q '\.word_held ' && ! echo "$$gate" | grep -qv '\.word_held '; then \
	  echo "ok   $(LP_INPUT_CASE): failed at the word"; \
	else echo "FAIL $(LP_INPUT_CASE): the gate on the end-of-event bit was not caught by the word properties alone"; \
	  exit 1; fi; \
	if grep -q 'input_equal_event_broken\] DONE (FAIL' $(LP_INPUT_BUILD)/broken.log \
	  && echo "$$event" | grep -q '\.same_event ' && ! echo "$$event" | grep -qv '\.same_event '; then \
	  echo "ok   $(LP_INPUT_EVENT_CASE): failed at the event number"; \
	else echo "FAIL $(LP_INPUT_EVENT_CASE): the event gate was not caught by the event number alone"; exit 1; fi
	@echo "lp-formal-input-bad: failed as it must"

# Equal replays, every output at every step, by induction
lp-formal-replay: lp-released-sources lp-sources
	$(call lp_released,gdr_replay,$(LP_REPLAY_BUILD))
	@echo "== lp formal: equal replays"
	@(cd $(LP_DIR) && sby -f -j 1 --prefix $(CURDIR)/$(LP_REPLAY_BUILD)/replay replay.sby equal) \
	  > $(LP_REPLAY_BUILD)/replay.log 2>&1; status=$$?; \
	grep 'DONE\|successful proof' $(LP_REPLAY_BUILD)/replay.log; \
	if [ $$status -eq 0 ] && grep -q 'replay_equal\] DONE (PASS, rc=0)' $(LP_REPLAY_BUILD)/replay.log \
	  && grep -q 'replay_equal\] summary: successful proof by k-induction' $(LP_REPLAY_BUILD)/replay.log; then \
	  echo "lp-formal-replay: PASS"; \
	else grep 'failed assertion\|ERROR\|TIMEOUT\|UNKNOWN' $(LP_REPLAY_BUILD)/replay.log | head -n 10; \
	  echo "lp-formal-replay: FAIL"; exit 1; fi

# A gap count that misses its load, and a threshold copy taken at every word, must each
# differ at an output within 20 cycles of reset
lp-formal-replay-bad: lp-released-sources lp-sources
	$(call lp_released,gdr_replay,$(LP_REPLAY_BUILD))
	@echo "== lp formal-bad: replay gates on the wrong condition must fail"
	$(call lp_broken,$(LP_REPLAY_GAP_CASE),gdr_replay,$(LP_REPLAY_BUILD)/broken_gap)
	$(call lp_broken,$(LP_REPLAY_THRESHOLD_CASE),gdr_replay,$(LP_REPLAY_BUILD)/broken_threshold)
	@(cd $(LP_DIR) && sby -f -j 2 --prefix $(CURDIR)/$(LP_REPLAY_BUILD)/replay replay.sby \
	  gap_broken threshold_broken) > $(LP_REPLAY_BUILD)/broken.log 2>&1; \
	grep 'DONE\|failed assertion .* step' $(LP_REPLAY_BUILD)/broken.log; \
	gap=$$(grep 'replay_gap_broken\] summary: *failed assertion' $(LP_REPLAY_BUILD)/broken.log); \
	threshold=$$(grep 'replay_threshold_broken\] summary: *failed assertion' $(LP_REPLAY_BUILD)/broken.log); \
	if grep -q 'replay_gap_broken\] DONE (FAIL' $(LP_REPLAY_BUILD)/broken.log \
	  && echo "$$gap" | grep -q 'gdr_replay_miter\.same_'; then \
	  echo "ok   $(LP_REPLAY_GAP_CASE): an output differs"; \
	else echo "FAIL $(LP_REPLAY_GAP_CASE): the gap gate without its load was not caught"; exit 1; fi; \
	if grep -q 'replay_threshold_broken\] DONE (FAIL' $(LP_REPLAY_BUILD)/broken.log \
	  && echo "$$threshold" | grep -q '\.same_threshold ' && ! echo "$$threshold" | grep -qv '\.same_threshold '; then \
	  echo "ok   $(LP_REPLAY_THRESHOLD_CASE): failed at the threshold"; \
	else echo "FAIL $(LP_REPLAY_THRESHOLD_CASE): the threshold gate was not caught by the threshold alone"; exit 1; fi
	@echo "lp-formal-replay-bad: failed as it must"
