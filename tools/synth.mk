# Synthesis with gatesyn and its proof against the RTL with eqcheck

BUILD ?= build
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
SYNTH_DIR = $(BUILD)/synth
SYNTH_EQCHECK_DIR = $(BUILD)/eqcheck/synth
FLOW_DIR ?= $(BUILD)/flow

# The RTL as design.json lists it; the macros' models are for simulation only
SYNTH_SOURCES ?= $(filter-out models/%,$(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv)))
SYNTH_CONSTRAINTS = constraints/func.sdc constraints/clocks.tcl constraints/ports.tcl constraints/grade.tcl
SYNTH_LIBERTY = $(foreach flavour,LVT RVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_[0-9]*.lib*))) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: synth equivalence-synth equivalence-place equivalence-route equivalence-final

synth: $(SYNTH_DIR)/rundu_vst.v

$(SYNTH_DIR)/rundu_vst.v: tools/synth.tcl $(SYNTH_SOURCES) $(SYNTH_CONSTRAINTS) $(wildcard design.json)
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/flavours.txt

# eqcheck refuses links and inputs in its own folder, so it runs in the real folder with its inputs one level down.
# The scan outputs are taken off both sides, since the RTL ties them low and the layout stitches the chains.
# $(1) netlist, $(2) run folder, and optionally $(3) the RTL and $(4) the synthesis folder whose stages give hints
define eqcheck_netlist
	rm -rf $(2)
	mkdir -p $(2)/reference $(2)/netlist
	gatesyn ref --top rundu_vst $(addprefix --lib ,$(SYNTH_LIBERTY)) --remove-port scan_out \
		--findings $(2)/reference/findings.txt -o $(2)/reference/rundu_vst.v $(or $(3),$(SYNTH_SOURCES)) \
		> $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; exit 1; }
	sed -z -e 's/,\s*scan_out\s*)/)/' -e 's/\([(,]\s*\)scan_out,\s*/\1/' \
		-e 's/output \[19:0\] scan_out;/wire [19:0] scan_out;/' \
		$(1) > $(2)/netlist/rundu_vst.v
	cp -r $(or $(4),$(SYNTH_DIR))/stages $(2)/stages
	libraries=$$(printf "'%s', " $(SYNTH_LIBERTY)); \
		sed -e "s|@LIBERTY@|$${libraries%, }|" tools/eqcheck.yaml.in > $(2)/job.yaml
	cd $$(realpath $(2)) && eqcheck --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	tail -5 $(2)/run.log
endef

equivalence-synth: $(SYNTH_DIR)/rundu_vst.v tools/eqcheck.yaml.in
	$(call eqcheck_netlist,$(SYNTH_DIR)/rundu_vst.v,$(SYNTH_EQCHECK_DIR))

# The last netlist of the placement flow, scan-stitched, against the RTL
equivalence-place: $(FLOW_DIR)/place.v $(SYNTH_DIR)/rundu_vst.v tools/eqcheck.yaml.in
	$(call eqcheck_netlist,$(FLOW_DIR)/place.v,$(BUILD)/eqcheck/place)

# The routed netlist, before the repair on the routed layout, and the final one, against the RTL
$(FLOW_DIR)/route.v: $(FLOW_DIR)/route.odb scripts/write_netlist.tcl
	NETLIST_DB=$< NETLIST_OUTPUT=$@ laypnr -threads 1 -no_init -exit scripts/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; rm -f $@; exit 1; }

equivalence-route: $(FLOW_DIR)/route.v $(SYNTH_DIR)/rundu_vst.v tools/eqcheck.yaml.in
	$(call eqcheck_netlist,$(FLOW_DIR)/route.v,$(BUILD)/eqcheck/route)

equivalence-final: $(FLOW_DIR)/final.v $(SYNTH_DIR)/rundu_vst.v tools/eqcheck.yaml.in
	$(call eqcheck_netlist,$(FLOW_DIR)/final.v,$(BUILD)/eqcheck/final)

# The tag allocator alone at each number of targets, for the cost of its target select and count loop
ALLOCATOR_TRIAL_DIR = $(BUILD)/allocator_trial
ALLOCATOR_TRIAL_TARGETS ?= 24 48
ALLOCATOR_SOURCES = $(addprefix rtl/,rvst_fifo.sv rvst_lowest_set.sv rvst_rmw_queue.sv rvst_sram_256x64.sv \
	rvst_clock_gate.sv rvst_tag_alloc.sv)

.PHONY: allocator-trial

allocator-trial: tools/allocator_trial.tcl scripts/allocator_trial.sdc $(ALLOCATOR_SOURCES)
	for targets in $(ALLOCATOR_TRIAL_TARGETS); do \
	  folder=$(ALLOCATOR_TRIAL_DIR)/$$targets; rm -rf $$folder; mkdir -p $$folder; \
	  PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/allocator_trial.tcl $$folder $$targets $(ALLOCATOR_SOURCES) \
	    > $$folder/synth.log 2>&1 || { tail -20 $$folder/synth.log; exit 1; }; \
	  grep -h 'FLOW-040]' $$folder/synth.log; \
	  cat $$folder/allocator.txt; \
	done
