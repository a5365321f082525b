# Spare cells for metal-only changes: their check on the layout, the hand-off table and the bad inputs

.PHONY: check-spares check-spares-cases

# The placed layout, whose spares the final one must keep as they are. An ECO never places again, so an ECO'd
# layout is held to the base's.
CHECK_PLACED_DEF ?= $(FLOW_DIR)/place.def

# SPARES_ECO=yes for an ECO'd layout: a used spare counts as logic, and the reach among the free spares is
# stated but not held
SPARES_ECO ?=

# Counts against the mix, reach from every logic cell, and tie-offs
check-spares:
	mkdir -p $(CHECKS_DIR)/spares
	python3 scripts/check_spares.py --def $(CHECK_DEF) --platform $(CHECK_PLATFORM) --settings flow/settings.tcl \
	  --placed $(CHECK_PLACED_DEF) $(if $(SPARES_ECO),--eco) \
	  > $(CHECKS_DIR)/spares/report.txt 2>&1; status=$$?; cat $(CHECKS_DIR)/spares/report.txt; exit $$status

# Spare cells of the final layout, for the chip team's metal-only changes
$(HANDOFF_DIR)/spare_cells.txt: $(HANDOFF_FLOW_DIR)/final.def flow/settings.tcl scripts/spare_table.py \
  scripts/check_spares.py
	mkdir -p $(@D)
	python3 scripts/spare_table.py --def $< --platform $(CHECK_PLATFORM) --settings flow/settings.tcl --output $@.new \
	  || { rm -f $@.new; exit 1; }
	mv $@.new $@

# The bad inputs edit a layout with spares, the final one unless CHECK_DEF names another. The mapping's bad input
# needs an ECO's cone, so it runs only while eco/ holds a patch.
SPARE_CASES = $(filter-out $(if $(ECO_PATCHES),,tests/cases/spares_mapping_%),$(wildcard tests/cases/spares_*))

check-spares-cases:
	$(MAKE) --no-print-directory check-cases CHECK_CASES="$(SPARE_CASES)"
