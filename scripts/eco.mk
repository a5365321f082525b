# The ECO's sources: a copy of the frozen RTL and testbench with the patches of eco/ applied in order

ECO_DIR ?= $(BUILD)/eco
ECO_SOURCE = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN = $(ECO_SOURCE)/design.json

.PHONY: eco-source

eco-source: $(ECO_DESIGN)

# A patch that no longer applies exactly stops the build
$(ECO_DESIGN): $(ECO_PATCHES) design.json scripts/eco_design.py $(wildcard rtl/*.sv tb/*.sv tb/*.svh)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch \
	    || { echo "FAIL: $$patch does not apply to the frozen sources"; rm -rf $(ECO_SOURCE); exit 1; }; \
	done
	python3 scripts/eco_design.py design.json $(ECO_SOURCE) > $@.new
	mv $@.new $@
