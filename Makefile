# Rundu-VST build: synthesis, layout, the project's own checks and sign-off

BUILD ?= build
.DEFAULT_GOAL := all
SIGNOFF_CONFIG = signoff/rundu_vst.toml
SIGNOFF_THREADS ?= 8
SIGNOFF = signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_THREADS)

include scripts/eco.mk
include tools/tools.mk
include scripts/checks.mk
-include tools/handoff.mk
-include scripts/handoff.mk
include scripts/pictures.mk

.PHONY: all ci model signoff signoff-function signoff-early handoff

all: handoff

# Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and SDC
handoff: backend $(HANDOFF_VIEWS)

# Protocol models, outside CI
model:
	bash formal/run_models.sh

# Lock, design, bench, coverage and mutants need only the sources
signoff-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Constraints and taps on the placed design
signoff-early: $(FLOW_DIR)/place.def
	$(SIGNOFF) --early $(FLOW_DIR)/place.def --out $(BUILD)/signoff/early

# The whole sign-off on the routed design, then the project's own checks and the hand-off views, whose
# timing is compared with the sign-off's. SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
signoff: backend
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rundu_vst
	$(MAKE) -k checks check-floorplan check-cases handoff check-handoff leakage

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
