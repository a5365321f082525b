# The hand-off LEF read back by laypnr

HANDOFF_DIR ?= $(BUILD)/handoff
LAYPNR ?= laypnr

$(HANDOFF_DIR)/reports/lef_read.txt: $(HANDOFF_DIR)/rundu_vst.lef scripts/handoff_lef_read.tcl flow/settings.tcl
	mkdir -p $(@D)
	HANDOFF_LEF=$< $(LAYPNR) -threads 1 -no_init -exit scripts/handoff_lef_read.tcl > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }
	grep -E '^(LEF read back|Signal pin|Supply pin|Obstructions)' $@.log > $@
	cat $@
