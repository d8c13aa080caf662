# Functional ECO on the released top: sources

# The released RTL, model and testbench stay as they are. Every change of the
# ECO is a patch in its folder, applied in name order to a copy under build/.
ECO_NAME := saturate
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_COPIED := rtl model tb tests tools designs design.json
ECO_COPIED_FILES := $(shell find rtl model tb tests tools designs -type f -not -name '*.pyc') design.json

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/applied.txt

# Copy, patch, and write the design file that names the patched files
# A patch that does not apply exactly stops make.
$(ECO_SRC)/applied.txt: $(ECO_PATCHES) $(ECO_COPIED_FILES) eco/eco.mk scripts/eco_design.py
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "== eco $(ECO_NAME): applying $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --batch -d $(ECO_SRC) < $$patch \
	    || { echo "eco $(ECO_NAME): $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py --design design.json --prefix $(ECO_SRC) --out $(ECO_BUILD)/design.json
	@printf '%s\n' $(ECO_PATCHES) > $@
	@echo "eco $(ECO_NAME): $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"
