# Metal-only change check: the ECO'd layout's GDS against the base layout's, layer by layer

BASE_REFERENCE_DIR ?= $(FLOW_DIR)
BASE_CHECK_DIR ?= $(ECO_FLOW_DIR)
BASE_LAYERS_DIR ?= $(CHECKS_DIR)/base_layers
BASE_LAYERS_THREADS ?= 4
PYTHON_EXE ?= python3
BASE_LAYERS_CASES = $(wildcard tests/cases/base_layers_*)

.PHONY: rebuild check-base-layers check-base-layers-cases

# The whole layout again from the same sources, synthesis included. The timing views and pictures are left out
# because only the layout is compared.
rebuild:
	$(MAKE) --no-print-directory gds BUILD=$(BUILD)/rebuild FLOW_DIR=$(BUILD)/rebuild/flow \
	  FLOW_NETLIST=$(BUILD)/rebuild/synth/rundu_vst.v PNR_THREADS=$(PNR_THREADS)

# The sign-off's frozen table holds every instance to its start, so only the GDS is compared here. No layout
# stage is named as a prerequisite, so that the check never starts one.
check-base-layers:
	mkdir -p $(BASE_LAYERS_DIR)
	$(PYTHON_EXE) scripts/check_base_layers.py --reference-gds $(BASE_REFERENCE_DIR)/final.gds \
	  --gds $(BASE_CHECK_DIR)/final.gds --platform $(CHECK_PLATFORM) --threads $(BASE_LAYERS_THREADS) \
	  --output $(BASE_LAYERS_DIR)/report.txt

# Each bad input must fail the check with every line of its expected file. The edit links or writes the
# reference and the changed layout into the case's folder.
check-base-layers-cases:
	@for folder in $(BASE_LAYERS_CASES); do \
	  name=$$(basename $$folder); out=$(abspath $(CHECKS_DIR))/base_layers/cases/$$name; rm -rf $$out; mkdir -p $$out; \
	  FLOW_DIR=$(abspath $(FLOW_DIR)) PYTHON_EXE=$(PYTHON_EXE) python3 $$folder/edit.py $$out > $$out/edit.log 2>&1 \
	    || { echo "$$name: the edit failed, see $$out/edit.log"; exit 1; }; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$(sed "s|@OUT@|$$out|g" $$folder/check) \
	      BASE_LAYERS_DIR=$$out/run > $$out/check.log 2>&1; then \
	    echo "$$name: the check passed a bad input"; exit 1; \
	  fi; \
	  while read -r expected; do \
	    grep -qF -- "$$expected" $$out/check.log \
	      || { echo "$$name: the check failed, but not with '$$expected'"; exit 1; }; \
	    echo "$$name: fails as it should ($$(grep -F -- "$$expected" $$out/check.log | head -1))"; \
	  done < $$folder/expected; \
	done
