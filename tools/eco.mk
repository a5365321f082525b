# The ECO with gatesyn, laypnr and eqcheck: the patched RTL resynthesized, the change's cone copied into the routed
# database of the committed sources, and the ECO'd netlist proved against the patched RTL

ECO_SYNTH_SOURCES = $(addprefix $(ECO_SOURCE)/,$(SYNTH_SOURCES))

.PHONY: eco-synth eco-equivalence-synth eco-equivalence eco-check-floorplan eco-hold-classes

eco-synth: $(ECO_SYNTH_DIR)/rundu_vst.v

$(ECO_SYNTH_DIR)/rundu_vst.v: $(ECO_DESIGN) tools/synth.tcl $(SYNTH_CONSTRAINTS)
	mkdir -p $(ECO_SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(ECO_SYNTH_SOURCES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(ECO_SYNTH_DIR)/synth.log
	cat $(ECO_SYNTH_DIR)/flavours.txt

# The patched RTL against its own synthesis, and against the ECO'd layout's netlist
eco-equivalence-synth: $(ECO_SYNTH_DIR)/rundu_vst.v tools/eqcheck.yaml.in
	$(call eqcheck_netlist,$(ECO_SYNTH_DIR)/rundu_vst.v,$(BUILD)/eqcheck/eco_synth,$(ECO_SYNTH_SOURCES),$(ECO_SYNTH_DIR))

eco-equivalence: $(ECO_FLOW_DIR)/final.v $(ECO_SYNTH_DIR)/rundu_vst.v tools/eqcheck.yaml.in
	$(call eqcheck_netlist,$(ECO_FLOW_DIR)/final.v,$(BUILD)/eqcheck/eco_final,$(ECO_SYNTH_SOURCES),$(ECO_SYNTH_DIR))

# The floorplan check on the ECO'd layout: pins, spans, macros and chains as the base has them
eco-check-floorplan: $(ECO_FLOW_DIR)/final.def
	$(PNR_ENV) PLACED_DEF=$(ECO_FLOW_DIR)/final.def $(LAYPNR) -threads 1 -no_init -exit scripts/check_floorplan.tcl \
	  > $(ECO_FLOW_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(ECO_FLOW_DIR)/check_floorplan.log; tail -1 $(ECO_FLOW_DIR)/check_floorplan.log; exit 1; }
	@grep -E '^(Outline|Scan chain|Floorplan)' $(ECO_FLOW_DIR)/check_floorplan.log

# Hold cells of the ECO'd layout by the endpoint that each serves
eco-hold-classes: $(ECO_FLOW_DIR)/final.odb
	@mkdir -p $(ECO_DIR)/hold
	for mode in func shift; do \
	  HOLD_OUTPUT=$(ECO_DIR)/hold HOLD_MODE=$$mode HOLD_DB=$(ECO_FLOW_DIR)/final.odb HOLD_SDC=constraints/$$mode.sdc \
	    HOLD_SPEF=$(ECO_FLOW_DIR)/final.spef $(LAYPNR) -threads $(PNR_THREADS) -no_init -exit --no-guess \
	    --allow $(BACK_ALLOW) scripts/hold_chains.tcl > $(ECO_DIR)/hold/$$mode.log 2>&1 \
	    || { tail -5 $(ECO_DIR)/hold/$$mode.log; exit 1; }; \
	done
	python3 scripts/hold_classes.py $(ECO_DIR)/hold --groups 20 | tee $(ECO_DIR)/hold/classes.txt
