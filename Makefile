# Rundu-VST build: synthesis, layout, the project's own checks and sign-off

BUILD ?= build
SIGNOFF_CONFIG = signoff/rundu_vst.toml
SIGNOFF_THREADS ?= 8
SIGNOFF = signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_THREADS)

include tools/tools.mk
include scripts/checks.mk

.PHONY: all ci model signoff signoff-function signoff-early handoff layout-picture

all: handoff

# Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and SDC, with the layout picture
handoff: backend

# Protocol models, outside CI
model:
	bash formal/run_models.sh

# Lock, design, bench, coverage and mutants need only the sources
signoff-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Constraints and taps on the placed design
signoff-early: $(FLOW_DIR)/place.def
	$(SIGNOFF) --early $(FLOW_DIR)/place.def --out $(BUILD)/signoff/early

# The whole sign-off on the routed design, then the project's own checks
signoff: backend
	$(SIGNOFF) --out $(BUILD)/signoff/rundu_vst
	$(MAKE) -k checks check-floorplan check-cases

# Continuous integration: every step runs, and the closing line counts them
CI_STEPS = signoff-function place equivalence-place signoff-early check-floorplan check-floorplan-cases

ci:
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); tail -n 3 $(BUILD)/ci/$$step.log; echo "PASS: $$step"; \
	  else \
	    failed=$$((failed + 1)); tail -n 40 $(BUILD)/ci/$$step.log; echo "FAIL: $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The README's pictures of the routed block and its clock tree, at 0.5 um a pixel
layout-picture: $(FLOW_DIR)/final.def flow/routed_picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=doc/layout.png \
	  PICTURE_CLOCK_PNG=doc/layout_clock.png PICTURE_RESOLUTION=0.5 \
	  openroad -no_init -no_splash -exit flow/routed_picture.tcl > $(BUILD)/layout_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/layout_picture.log; exit 1; }
