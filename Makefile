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
-include scripts/spares.mk
-include scripts/base_layers.mk

.PHONY: all ci model signoff signoff-function signoff-eco-function signoff-early handoff eco-checks check-eco-cases

all: handoff

# Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and SDC, of the ECO'd layout while eco/ holds a
# patch
handoff: backend $(if $(ECO_PATCHES),eco-backend) $(HANDOFF_VIEWS)

# Protocol models, outside CI
model:
	bash formal/run_models.sh

# Lock, design, bench, coverage and mutants need only the sources
signoff-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Lock, design and bench of the ECO's patched copy, while eco/ holds a patch
signoff-eco-function: $(ECO_DESIGN)
	$(ECO_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/eco_function

# Constraints and taps on the placed design
signoff-early: $(FLOW_DIR)/place.def
	$(SIGNOFF) --early $(FLOW_DIR)/place.def --out $(BUILD)/signoff/early

# The whole sign-off, the project's own checks and the hand-off views, whose timing is compared with the
# sign-off. SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv. While eco/ holds a patch, the
# ECO on the routed layout follows, with its own sign-off configuration and checks.
signoff: backend $(if $(ECO_PATCHES),eco-backend $(ECO_SIGNOFF_CONFIG))
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rundu_vst
	$(if $(ECO_PATCHES),$(ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rundu_vst_eco)
	$(MAKE) -k checks check-floorplan check-cases check-abstract leakage equivalence-synth equivalence-place \
	  equivalence-route equivalence-final check-spares check-spares-cases check-base-layers-cases \
	  $(if $(ECO_PATCHES),eco-checks) handoff check-handoff power-900

# The project's own checks on the ECO'd layout, in a folder of their own
ECO_CHECK_VARIABLES = CHECKS_DIR=$(ECO_DIR)/checks CHECK_NETLIST=$(ECO_FLOW_DIR)/final.v \
  CHECK_DEF=$(ECO_FLOW_DIR)/final.def CHECK_CELLS_DEF=$(ECO_FLOW_DIR)/final.def \
  CHECK_SYNTH=$(ECO_SYNTH_DIR)/rundu_vst.v CHECK_RTL="$(ECO_SYNTH_SOURCES)" LEAKAGE_FLOW_DIR=$(ECO_FLOW_DIR) \
  SPARES_ECO=yes

# The spare check counts the used spares as logic, and the GDS comparison holds the layers below M1 to the base
eco-checks: eco-backend
	$(MAKE) -k checks leakage eco-check-floorplan eco-check-lef eco-equivalence eco-equivalence-synth check-spares \
	  check-base-layers $(ECO_CHECK_VARIABLES)

# Bad inputs of the ECO's checks and the abstract check, which need no layout
check-eco-cases:
	$(MAKE) --no-print-directory check-cases CHECK_CASES="$(wildcard tests/cases/eco_* tests/cases/abstract_*)"

# Continuous integration: every step runs, and the closing line counts them
CI_STEPS = signoff-function $(if $(ECO_PATCHES),signoff-eco-function) check-eco-cases place equivalence-place \
  signoff-early check-floorplan check-floorplan-cases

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
