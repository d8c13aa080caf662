# Every release in a row

# Layouts run one at a time and judges beside them, at most RELEASE_JOBS at once.
# The runner passes THREADS to every step, and SIGNOFF_FLAGS and RUN to the judges.
RELEASE_JOBS ?= 2
RELEASES_RUNNER = python3 scripts/run_releases.py --jobs $(RELEASE_JOBS) --threads $(THREADS) \
  --signoff-flags="$(SIGNOFF_FLAGS)" --run $(RUN)
RELEASES_TEST := build/releases/test

.PHONY: releases releases-plan test-releases test-releases-bad

releases:
	$(RELEASES_RUNNER)

releases-plan:
	@$(RELEASES_RUNNER) --dry-run

# Stand-ins of the steps into a folder of the test: $(call releases_stand_in,NAME,OPTIONS)
releases_stand_in = $(RELEASES_RUNNER) --stand-in $(RELEASES_TEST)/$(1) $(2) > $(RELEASES_TEST)/$(1).log 2>&1

# Every stand-in passes: the run passes, with each judge after its layout and
# beside later layouts
test-releases:
	@rm -rf $(RELEASES_TEST)/pass; mkdir -p $(RELEASES_TEST)
	@$(call releases_stand_in,pass,) \
	  || { tail -n 30 $(RELEASES_TEST)/pass.log; echo "FAIL releases_pass: the stand-in run failed"; exit 1; }
	@python3 scripts/run_releases.py --check-steps $(RELEASES_TEST)/pass/steps.csv --jobs $(RELEASE_JOBS)
	@echo "ok   releases_pass: $$(tail -n 1 $(RELEASES_TEST)/pass.log)"

# A layout that fails stops the run and every step that needs it, and a sign-off
# that fails stops the run although every step passed
test-releases-bad:
	@rm -rf $(RELEASES_TEST)/failed_layout $(RELEASES_TEST)/failed_verdict; mkdir -p $(RELEASES_TEST)
	@if $(call releases_stand_in,failed_layout,--fail lp-layout); then \
	  echo "FAIL failed_layout: the run passed with a failed layout"; exit 1; fi
	@for step in lp-judge sp-layout sp-judge mo-layout mo-judge deep-layout deep-judge deep-r2-layout deep-r2-judge; do \
	  grep -q "^\[releases\] $$step: FAILED, not run because" $(RELEASES_TEST)/failed_layout.log \
	    && test ! -e $(RELEASES_TEST)/failed_layout/logs/$$step.log \
	    || { echo "FAIL failed_layout: $$step ran, or its skip went unreported"; exit 1; }; \
	done
	@grep -q "^\[releases\] grade-judge: passed" $(RELEASES_TEST)/failed_layout.log \
	  || { echo "FAIL failed_layout: release 1.3's judge did not run"; exit 1; }
	@echo "ok   failed_layout: $$(grep -c 'not run because' $(RELEASES_TEST)/failed_layout.log) steps not run," \
	  "'$$(tail -n 1 $(RELEASES_TEST)/failed_layout.log)'"
	@if $(call releases_stand_in,failed_verdict,--fail-verdict gdr_top_100); then \
	  echo "FAIL failed_verdict: the run passed with a failed sign-off"; exit 1; fi
	@grep -q "^\[releases\] not signed off: gdr_top_100$$" $(RELEASES_TEST)/failed_verdict.log \
	  && ! grep -q "FAILED" $(RELEASES_TEST)/failed_verdict.log \
	  || { echo "FAIL failed_verdict: not stopped on the verdict alone"; exit 1; }
	@echo "ok   failed_verdict: $$(grep '^\[releases\] not signed off' $(RELEASES_TEST)/failed_verdict.log)"
