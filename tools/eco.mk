# The ECO with gatesyn, laypnr and eqcheck: the patched RTL resynthesized, the change's cone copied into the routed
# release 1.3 database, and the ECO'd netlist proved against the patched RTL

ECO_SYNTH_SOURCES = $(addprefix $(ECO_SOURCE)/,$(SYNTH_SOURCES))

.PHONY: eco-synth eco-equivalence-synth eco-equivalence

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
