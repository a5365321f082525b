# Rundu-VST build: synthesis, layout, the project's own checks and sign-off

BUILD ?= build
.DEFAULT_GOAL := all
SIGNOFF_CONFIG = signoff/rundu_vst.toml
SIGNOFF_THREADS ?= 8
SIGNOFF = signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_THREADS)
ECO_SIGNOFF_CONFIG = signoff/rundu_vst_eco.toml
ECO_SIGNOFF = signoff run $(ECO_SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_THREADS)

include scripts/eco.mk
include tools/tools.mk
include scripts/checks.mk
-include tools/handoff.mk
-include scripts/handoff.mk
include scripts/pictures.mk

.PHONY: all ci model signoff signoff-function signoff-early signoff-eco-function handoff eco-backend eco-checks

all: handoff

# Hand-off views of the ECO'd layout: GDS, LEF, Liberty per corner, netlist, SPEF and SDC
handoff: eco-backend $(HANDOFF_VIEWS)

# The ECO on the routed release 1.3 layout, with its stream, timing views and picture
eco-backend: $(addprefix $(ECO_FLOW_DIR)/,final.gds final_slow.lib final_fast.lib final.png)

# Protocol models, outside CI
model:
	bash formal/run_models.sh

# Lock, design, bench, coverage and mutants need only the sources
signoff-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# The same for the ECO's patched copy
signoff-eco-function: $(ECO_DESIGN)
	$(ECO_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/eco_function

# Constraints and taps on the placed design
signoff-early: $(FLOW_DIR)/place.def
	$(SIGNOFF) --early $(FLOW_DIR)/place.def --out $(BUILD)/signoff/early

# The whole sign-off of release 1.3's layout and of the ECO'd one, then the project's own checks on each, and the
# hand-off views of the ECO'd layout, whose timing is compared with its sign-off. SIGNOFF_FLAGS=--record writes
# the runs' figures to runs/signoff.csv.
signoff: backend eco-backend
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rundu_vst
	$(ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rundu_vst_eco
	$(MAKE) -k checks check-floorplan check-cases leakage eco-checks handoff check-handoff

# The project's own checks on the ECO'd layout, in a folder of their own
ECO_CHECK_VARIABLES = CHECKS_DIR=$(ECO_DIR)/checks CHECK_NETLIST=$(ECO_FLOW_DIR)/final.v \
  CHECK_DEF=$(ECO_FLOW_DIR)/final.def CHECK_CELLS_DEF=$(ECO_FLOW_DIR)/final.def \
  CHECK_SYNTH=$(ECO_SYNTH_DIR)/rundu_vst.v CHECK_RTL="$(ECO_SYNTH_SOURCES)" LEAKAGE_FLOW_DIR=$(ECO_FLOW_DIR)

eco-checks: eco-backend
	$(MAKE) -k checks leakage eco-check-floorplan eco-check-lef eco-equivalence eco-equivalence-synth $(ECO_CHECK_VARIABLES)

# Continuous integration: every step runs, and the closing line counts them
CI_STEPS = signoff-function signoff-eco-function place equivalence-place signoff-early check-floorplan \
  check-floorplan-cases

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
