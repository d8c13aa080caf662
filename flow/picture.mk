# Marks on layout pictures

PICTURE_TESTS := build/picture/tests
PICTURE_PYTHON := $(or $(PYTHON_EXE),python3)

.PHONY: test-mark-picture

# Good pictures must keep every pixel but the marks, and each bad case must fail on its own message
MARK_CASE_ARGS := --def $(PICTURE_TESTS)/case.def --out $(PICTURE_TESTS)/marked.png
MARK_GOOD_MARKS := --mark 'spare_*' yellow --mark @$(PICTURE_TESTS)/eco_cells.txt red
MARK_BAD_CASES := \
  nothing_matched:rgba.png:spare_9_*:^FAIL.mark.spare_9_..matched.no.component \
  name_not_in_def:rgba.png:@$(PICTURE_TESTS)/missing_cells.txt:^FAIL.*1.of.3.names.are.not.in.the.DEF \
  palette:palette.png:spare_*:^FAIL.*colour.type.3..palette. \
  sixteen_bit:sixteen_bit.png:spare_*:^FAIL.*at.16.bits \
  interlaced:interlaced.png:spare_*:^FAIL.*is.interlaced \
  bad_crc:bad_crc.png:spare_*:^FAIL.*bad.CRC.in.its.IDAT \
  framed:framed.png:spare_*:^FAIL.the.picture.is.200.x.120.pixels

test-mark-picture: scripts/mark_picture.py tests/cases/mark_picture_inputs.py
	@rm -rf $(PICTURE_TESTS); mkdir -p $(PICTURE_TESTS)
	@echo "== mark picture, inputs"
	@$(PICTURE_PYTHON) tests/cases/mark_picture_inputs.py --out $(PICTURE_TESTS)
	@set -f; start=$$(date +%s); passed=0; failed=0; \
	for picture in rgba:4 rgb:3; do \
	  IFS=: read -r name channels <<< "$$picture"; log=$(PICTURE_TESTS)/$$name.log; \
	  if ! python3 scripts/mark_picture.py --picture $(PICTURE_TESTS)/$$name.png $(MARK_CASE_ARGS) \
	      $(MARK_GOOD_MARKS) > $$log 2>&1; then \
	    grep "^FAIL" $$log; echo "FAIL $$name: the marks failed on a good picture"; failed=$$((failed + 1)); \
	  elif ! $(PICTURE_PYTHON) tests/cases/mark_picture_inputs.py --check $(PICTURE_TESTS)/marked.png \
	      --channels $$channels >> $$log 2>&1; then \
	    grep "^FAIL" $$log; echo "FAIL $$name: the marked picture is wrong"; failed=$$((failed + 1)); \
	  else \
	    echo "ok   $$name: $$(grep -c 'matched [1-9]' $$log) marks drawn, no other pixel changed"; \
	    passed=$$((passed + 1)); \
	  fi; \
	done; \
	for case in $(MARK_BAD_CASES); do \
	  IFS=: read -r name picture pattern expected <<< "$$case"; log=$(PICTURE_TESTS)/$$name.log; \
	  if python3 scripts/mark_picture.py --picture $(PICTURE_TESTS)/$$picture $(MARK_CASE_ARGS) \
	      --mark "$$pattern" yellow > $$log 2>&1; then \
	    echo "FAIL $$name: the marks passed on a bad input"; failed=$$((failed + 1)); \
	  elif grep -Eq "$$expected" $$log; then \
	    echo "ok   $$name: $$(grep -Em1 "$$expected" $$log | cut -c1-110)"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$name: failed, but not on '$$expected' (see $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed, in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0
