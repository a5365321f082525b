# Metal-only change check: every instance and the layers below M1 of a layout against a reference layout

BASE_REFERENCE_DIR ?= $(BUILD)/rebuild/flow
BASE_CHECK_DIR ?= $(FLOW_DIR)
BASE_LAYERS_DIR ?= $(CHECKS_DIR)/base_layers
BASE_LAYERS_THREADS ?= 4
PYTHON_EXE ?= python3

# Release 1.5, which has no spare cells, built from its own commit in a folder of its own
BASE_RELEASE_COMMIT ?= 39a6924
BASE_RELEASE_REPOSITORY ?= .
BASE_RELEASE_BUILD ?= $(BUILD)/release_1.5
BASE_RELEASE_FLOW_DIR = $(BASE_RELEASE_BUILD)/build/flow
BASE_LAYERS_CASES = $(wildcard tests/cases/base_layers_*)

.PHONY: rebuild check-base-layers check-base-layers-cases

# The whole layout again from the same sources, synthesis included. The timing views and pictures are left out
# because only the layout is compared.
rebuild:
	$(MAKE) --no-print-directory gds BUILD=$(BUILD)/rebuild FLOW_DIR=$(BUILD)/rebuild/flow \
	  FLOW_NETLIST=$(BUILD)/rebuild/synth/rundu_vst.v PNR_THREADS=$(PNR_THREADS)

# No layout stage is named as a prerequisite, so that the check never starts one
check-base-layers:
	mkdir -p $(BASE_LAYERS_DIR)
	$(PYTHON_EXE) scripts/check_base_layers.py --reference-def $(BASE_REFERENCE_DIR)/final.def \
	  --reference-gds $(BASE_REFERENCE_DIR)/final.gds --def $(BASE_CHECK_DIR)/final.def --gds $(BASE_CHECK_DIR)/final.gds \
	  --platform $(CHECK_PLATFORM) --threads $(BASE_LAYERS_THREADS) --output $(BASE_LAYERS_DIR)/report.txt

# The folders are given in full, since variables set on this make's command line reach the release's own
$(BASE_RELEASE_FLOW_DIR)/final.def $(BASE_RELEASE_FLOW_DIR)/final.gds &:
	rm -rf $(BASE_RELEASE_BUILD)/src
	mkdir -p $(BASE_RELEASE_BUILD)/src
	git -C $(BASE_RELEASE_REPOSITORY) archive -o $(abspath $(BASE_RELEASE_BUILD))/source.tar $(BASE_RELEASE_COMMIT)
	tar -xf $(BASE_RELEASE_BUILD)/source.tar -C $(BASE_RELEASE_BUILD)/src
	$(MAKE) --no-print-directory -C $(BASE_RELEASE_BUILD)/src gds BUILD=$(abspath $(BASE_RELEASE_BUILD))/build \
	  FLOW_DIR=$(abspath $(BASE_RELEASE_FLOW_DIR)) FLOW_NETLIST=$(abspath $(BASE_RELEASE_BUILD))/build/synth/rundu_vst.v \
	  PNR_THREADS=$(PNR_THREADS) FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) PYTHON_EXE=$(PYTHON_EXE) \
	  > $(BASE_RELEASE_BUILD)/build.log 2>&1 || { tail -20 $(BASE_RELEASE_BUILD)/build.log; exit 1; }

# Each bad input must fail the check with every line of its expected file. The edit links or writes the
# reference and the changed layout into the case's folder.
check-base-layers-cases: $(BASE_RELEASE_FLOW_DIR)/final.def $(BASE_RELEASE_FLOW_DIR)/final.gds
	@for folder in $(BASE_LAYERS_CASES); do \
	  name=$$(basename $$folder); out=$(abspath $(CHECKS_DIR))/base_layers/cases/$$name; rm -rf $$out; mkdir -p $$out; \
	  FLOW_DIR=$(abspath $(FLOW_DIR)) RELEASE_FLOW_DIR=$(abspath $(BASE_RELEASE_FLOW_DIR)) PYTHON_EXE=$(PYTHON_EXE) \
	    python3 $$folder/edit.py $$out > $$out/edit.log 2>&1 \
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
