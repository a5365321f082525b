# Floorplan and placement with laypnr; pictures with OpenROAD

FLOW_DIR ?= $(BUILD)/flow
FLOW_NETLIST ?= $(BUILD)/synth/rundu_vst.v
FLOW_SDC ?= constraints/func.sdc
PNR_THREADS ?= 4
LAYPNR ?= laypnr
OPENROAD ?= openroad

PNR_ENV = NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_DIR=$(FLOW_DIR)
PNR = $(PNR_ENV) $(LAYPNR) -threads $(PNR_THREADS) -no_init -exit --no-guess

FLOORPLAN_INPUTS = $(FLOW_NETLIST) flow/settings.tcl flow/floorplan.tcl flow/pdn.tcl flow/mesh_straps.tcl
PLACE_INPUTS = $(FLOW_DIR)/floorplan.odb $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.tcl) flow/settings.tcl \
  flow/place.tcl flow/port_region.tcl flow/spares.tcl flow/spare_sites.py flow/scan_swap.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl
FLOORPLAN_CASES = $(wildcard tests/cases/floorplan_*)

.PHONY: floorplan place place-picture floorplan-picture check-floorplan check-floorplan-cases pnr-sums

floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb
floorplan-picture: $(FLOW_DIR)/floorplan.png
place-picture: $(FLOW_DIR)/place.png

# A stage reruns when the content of its inputs or the tool's version changes, not their dates
define stage_sums
	@mkdir -p $(@D)
	@{ sha256sum $(1) && $(LAYPNR) -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/floorplan.sums: $(FLOORPLAN_INPUTS) pnr-sums
	$(call stage_sums,$(FLOORPLAN_INPUTS))

$(FLOW_DIR)/place.sums: $(PLACE_INPUTS) pnr-sums
	$(call stage_sums,$(PLACE_INPUTS))

# --no-guess stops at a constraint that matches nothing; the checks named end the run with its verdict
$(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/floorplan.def &: $(FLOW_DIR)/floorplan.sums
	$(PNR) --run-record $(FLOW_DIR)/floorplan.record.json -log $(FLOW_DIR)/floorplan.log flow/floorplan.tcl \
	  || { rm -f $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/floorplan.def; exit 1; }

$(FLOW_DIR)/place.odb $(FLOW_DIR)/place.def $(FLOW_DIR)/place.v &: $(FLOW_DIR)/place.sums
	printf 'check_run {placement power_grid clocked timed}\nsource flow/place.tcl\n' > $(FLOW_DIR)/place.run.tcl
	$(PNR) --run-record $(FLOW_DIR)/place.record.json -log $(FLOW_DIR)/place.log $(FLOW_DIR)/place.run.tcl \
	  || { rm -f $(FLOW_DIR)/place.odb $(FLOW_DIR)/place.def $(FLOW_DIR)/place.v; exit 1; }

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl \
	  > $(FLOW_DIR)/$*.picture.log 2>&1 || { cat $(FLOW_DIR)/$*.picture.log; exit 1; }
	@test -s $@

check-floorplan: $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/place.def
	$(PNR_ENV) $(LAYPNR) -threads 1 -no_init -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(FLOW_DIR)/check_floorplan.log; tail -1 $(FLOW_DIR)/check_floorplan.log; exit 1; }
	@grep -E '^(Outline|Scan chain|Floorplan)' $(FLOW_DIR)/check_floorplan.log

# Each bad input must fail the check with its expected message
check-floorplan-cases: $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/place.def
	@for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case); out=$(FLOW_DIR)/cases/$$name; mkdir -p $$out; \
	  placed=$(FLOW_DIR)/place.def; settings=flow/settings.tcl; \
	  if [ -f $$case/edit.tcl ]; then \
	    placed=$$out/place.def; \
	    $(PNR_ENV) PLACED_DEF=$(FLOW_DIR)/place.def CASE_DEF=$$placed $(LAYPNR) -threads 1 -no_init -exit \
	      $$case/edit.tcl > $$out/edit.log 2>&1 || { echo "$$name: the edit failed, see $$out/edit.log"; exit 1; }; \
	  fi; \
	  if [ -f $$case/settings.tcl ]; then settings=$$case/settings.tcl; fi; \
	  if $(PNR_ENV) PLACED_DEF=$$placed CHECK_SETTINGS=$$settings $(LAYPNR) -threads 1 -no_init -exit \
	      scripts/check_floorplan.tcl > $$out/check.log 2>&1; then \
	    echo "$$name: the floorplan check passed a bad input"; exit 1; \
	  fi; \
	  expected=$$(cat $$case/expected); \
	  grep -qF -- "$$expected" $$out/check.log || { echo "$$name: the check failed, but not with '$$expected'"; exit 1; }; \
	  echo "$$name: the floorplan check fails as it should ($$(grep -F -- "$$expected" $$out/check.log | head -1))"; \
	done
