# The hand-off LEF read back by laypnr

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_FLOW_DIR ?= $(if $(ECO_PATCHES),$(ECO_FLOW_DIR),$(FLOW_DIR))
LAYPNR ?= laypnr

$(HANDOFF_DIR)/reports/lef_read.txt: $(HANDOFF_DIR)/rundu_vst.lef scripts/handoff_lef_read.tcl flow/settings.tcl
	mkdir -p $(@D)
	HANDOFF_LEF=$< $(LAYPNR) -threads 1 -no_init -exit scripts/handoff_lef_read.tcl > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }
	grep -E '^(LEF read back|Signal pin|Supply pin|Obstructions)' $@.log > $@
	cat $@

# Timing models for the hand-off, one corner a session, written by flow/views.tcl on the hand-off SPEF
$(HANDOFF_DIR)/reports/views_%.lib: $(HANDOFF_FLOW_DIR)/final.odb $(HANDOFF_FLOW_DIR)/views.sdc $(HANDOFF_DIR)/rundu_vst.spef \
  flow/views.tcl flow/settings.tcl flow/backend_settings.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_SPEF=$(HANDOFF_DIR)/rundu_vst.spef VIEW_MODEL=$@.new FLOW_DIR=$(HANDOFF_FLOW_DIR) \
	  $(LAYPNR) -threads $(HANDOFF_THREADS) -no_init -exit flow/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -20 $(@D)/views_$*.log; rm -f $@.new; exit 1; }
	grep -E '^worst slack' $(@D)/views_$*.log
	mv $@.new $@
