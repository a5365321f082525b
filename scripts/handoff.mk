# Hand-off views for chip integration, taken from the final layout into one folder, and their checks

HANDOFF_DIR ?= $(BUILD)/handoff
# The final layout is handed off, or the ECO'd one while eco/ holds a patch
HANDOFF_FLOW_DIR ?= $(if $(ECO_PATCHES),$(ECO_FLOW_DIR),$(FLOW_DIR))
HANDOFF_REPORTS = $(HANDOFF_DIR)/reports
HANDOFF_THREADS ?= 2
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast
STA ?= sta
STA_RUN = $(STA) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit
SIGNOFF_REPORT ?= $(BUILD)/signoff/$(if $(ECO_PATCHES),rundu_vst_eco,rundu_vst)/report.json

HANDOFF_NETLIST = $(HANDOFF_DIR)/rundu_vst.v
HANDOFF_SPEF = $(HANDOFF_DIR)/rundu_vst.spef
HANDOFF_SESSIONS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SDCS = $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_DIR)/rundu_vst_$(session).sdc)
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rundu_vst_$(corner).lib)

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,rundu_vst.gds rundu_vst.def rundu_vst.lef rundu_vst.v scan_chains.txt \
  spare_cells.txt rundu_vst.spef) $(HANDOFF_LIBS) $(HANDOFF_SDCS) \
  $(addprefix $(HANDOFF_REPORTS)/,lef_check.txt lef_read.txt $(foreach corner,$(HANDOFF_CORNERS),model_$(corner).txt) \
  $(foreach session,$(HANDOFF_SESSIONS),timing_$(session).log)) $(HANDOFF_DIR)/SHA256SUMS

.PHONY: check-handoff check-handoff-lef check-handoff-ports check-handoff-slack check-handoff-session \
  check-handoff-cases

# Layout, DEF and netlist as the flow wrote them
$(HANDOFF_DIR)/rundu_vst.gds: $(HANDOFF_FLOW_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/rundu_vst.def: $(HANDOFF_FLOW_DIR)/final.def
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/rundu_vst.v: $(HANDOFF_FLOW_DIR)/final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/rundu_vst.lef: $(HANDOFF_FLOW_DIR)/final.lef
	mkdir -p $(@D)
	cp $< $@

# SPEF, extracted afresh from the hand-off DEF as the flow and the sign-off extract it. The note goes after the
# title line, which every SPEF reader expects first.
$(HANDOFF_DIR)/rundu_vst.spef: $(HANDOFF_DIR)/rundu_vst.def flow/extract.tcl flow/settings.tcl \
  flow/backend_settings.tcl
	mkdir -p $(HANDOFF_REPORTS)
	EXTRACT_DEF=$< EXTRACT_SPEF=$@.written $(OPENROAD_RUN) flow/extract.tcl \
	  > $(HANDOFF_REPORTS)/extract.log 2>&1 || { grep -E '^(Error|\[ERROR)' $(HANDOFF_REPORTS)/extract.log; rm -f $@.written; exit 1; }
	sed '1a // The kit has extraction rules for one corner only, so this one SPEF serves the slow and the fast corner.' \
	  $@.written > $@.new
	rm $@.written
	mv $@.new $@

# Scan chains for test, traced from the hand-off netlist
$(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_NETLIST) scripts/scan_table.py scripts/scan_chains.py
	python3 scripts/scan_table.py $< $@.new || { rm -f $@.new; exit 1; }
	mv $@.new $@

# Timing models with the cell delay derates folded into the arcs that the model writer leaves underated. The
# models come from the views script run again on the hand-off SPEF (tools/handoff.mk).
$(HANDOFF_DIR)/rundu_vst_slow.lib: HANDOFF_CORNER_NAME = SS, 0.63 V, 100 C, with OCV and end-of-life aging
$(HANDOFF_DIR)/rundu_vst_fast.lib: HANDOFF_CORNER_NAME = FF, 0.77 V, 0 C, with OCV
$(HANDOFF_DIR)/rundu_vst_%.lib: $(HANDOFF_REPORTS)/views_%.lib $(HANDOFF_FLOW_DIR)/views.sdc scripts/handoff_liberty.py
	mkdir -p $(@D)
	python3 scripts/handoff_liberty.py --model $< --sdc $(HANDOFF_FLOW_DIR)/views.sdc --corner "$(HANDOFF_CORNER_NAME)" \
	  --output $@.new || { rm -f $@.new; exit 1; }
	mv $@.new $@

# Constraints of each mode, resolved at each corner on the hand-off netlist and SPEF, so that they source nothing.
# The port budgets' reference pin can differ between the corners, so each corner has its own file.
$(HANDOFF_DIR)/rundu_vst_%.sdc: $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(wildcard constraints/*) scripts/handoff_sdc.tcl \
  flow/settings.tcl flow/backend_settings.tcl
	mkdir -p $(HANDOFF_REPORTS)
	HANDOFF_CORNER=$(lastword $(subst _, ,$*)) HANDOFF_MODE_SDC=constraints/$(firstword $(subst _, ,$*)).sdc \
	  HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_WRITTEN_SDC=$@.written \
	  $(STA_RUN) scripts/handoff_sdc.tcl > $(HANDOFF_REPORTS)/sdc_$*.log 2>&1 \
	  || { grep -E '^Error' $(HANDOFF_REPORTS)/sdc_$*.log; rm -f $@.written; exit 1; }
	{ echo "# rundu_vst, $(firstword $(subst _, ,$*)) mode at the $(lastword $(subst _, ,$*)) corner, written by" \
	  "scripts/handoff_sdc.tcl from constraints/$(firstword $(subst _, ,$*)).sdc"; cat $@.written; } > $@
	rm -f $@.written

# A fresh session on each resolved SDC with the hand-off netlist, SPEF and the kit's Liberty
$(HANDOFF_REPORTS)/timing_%.log: $(HANDOFF_DIR)/rundu_vst_%.sdc $(HANDOFF_NETLIST) $(HANDOFF_SPEF) \
  scripts/handoff_timing.tcl
	HANDOFF_CORNER=$(lastword $(subst _, ,$*)) HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  HANDOFF_SDC=$< $(STA_RUN) scripts/handoff_timing.tcl > $@.new 2>&1 \
	  || { grep -E '^Error' $@.new; mv $@.new $@.failed; exit 1; }
	grep '^Worst' $@.new
	mv $@.new $@

# Worst slacks of those sessions against the sign-off of the same layout, once the sign-off has run
$(HANDOFF_REPORTS)/signoff_slack.txt: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_REPORTS)/timing_$(session).log) \
  $(HANDOFF_DIR)/rundu_vst.def scripts/compare_signoff.py
	python3 scripts/compare_signoff.py --report $(SIGNOFF_REPORT) --def $(HANDOFF_DIR)/rundu_vst.def \
	  --layout $(HANDOFF_FLOW_DIR)/final.def \
	  $(foreach session,$(HANDOFF_SESSIONS),--session $(subst _,:,$(session)):$(HANDOFF_REPORTS)/timing_$(session).log) \
	  --output $@.new || { mv $@.new $@.failed; exit 1; }
	mv $@.new $@

# Port slack of each model against flat timing of the layout, under the constraints that the model was written from
$(HANDOFF_REPORTS)/ports_flat_%.txt: $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_FLOW_DIR)/views.sdc scripts/model_ports.tcl
	mkdir -p $(HANDOFF_REPORTS)
	HANDOFF_CORNER=$* HANDOFF_PORT_VIEW=flat HANDOFF_VIEWS_SDC=$(HANDOFF_FLOW_DIR)/views.sdc HANDOFF_WORK=$(HANDOFF_REPORTS) \
	  HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_PORT_TABLE=$@.new \
	  $(STA_RUN) scripts/model_ports.tcl > $(HANDOFF_REPORTS)/ports_flat_$*.log 2>&1 \
	  || { grep -E '^Error' $(HANDOFF_REPORTS)/ports_flat_$*.log; rm -f $@.new; exit 1; }
	mv $@.new $@

$(HANDOFF_REPORTS)/ports_model_%.txt: $(HANDOFF_DIR)/rundu_vst_%.lib $(HANDOFF_FLOW_DIR)/views.sdc scripts/model_ports.tcl
	mkdir -p $(HANDOFF_REPORTS)
	HANDOFF_CORNER=$* HANDOFF_PORT_VIEW=model HANDOFF_VIEWS_SDC=$(HANDOFF_FLOW_DIR)/views.sdc HANDOFF_WORK=$(HANDOFF_REPORTS) \
	  HANDOFF_MODEL=$< HANDOFF_PORT_TABLE=$@.new \
	  $(STA_RUN) scripts/model_ports.tcl > $(HANDOFF_REPORTS)/ports_model_$*.log 2>&1 \
	  || { grep -E '^Error' $(HANDOFF_REPORTS)/ports_model_$*.log; rm -f $@.new; exit 1; }
	mv $@.new $@

# The port tables stay for the checks on bad inputs, and the written models beside the folded ones
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_REPORTS)/ports_flat_$(corner).txt \
  $(HANDOFF_REPORTS)/ports_model_$(corner).txt $(HANDOFF_REPORTS)/views_$(corner).lib)

# The resets are bounded by set_max_delay in the constraints and timed as plain setup in the model
HANDOFF_BOUNDED_PORTS = rst_n,reg_rst_n

$(HANDOFF_REPORTS)/model_%.txt: $(HANDOFF_REPORTS)/ports_flat_%.txt $(HANDOFF_REPORTS)/ports_model_%.txt \
  scripts/compare_ports.py
	python3 scripts/compare_ports.py --flat $< --model $(HANDOFF_REPORTS)/ports_model_$*.txt --corner $* \
	  --bounded $(HANDOFF_BOUNDED_PORTS) --output $@.new || { mv $@.new $@.failed; exit 1; }
	mv $@.new $@

# LEF against DEF: names, layers, shapes and edges of the pins, and the obstructions
$(HANDOFF_REPORTS)/lef_check.txt: $(HANDOFF_DIR)/rundu_vst.lef $(HANDOFF_DIR)/rundu_vst.def scripts/check_lef.py
	mkdir -p $(HANDOFF_REPORTS)
	python3 scripts/check_lef.py --lef $< --def $(HANDOFF_DIR)/rundu_vst.def --table $(HANDOFF_REPORTS)/lef_pins.txt \
	  > $@.new || { cat $@.new; mv $@.new $@.failed; exit 1; }
	cat $@.new
	mv $@.new $@

$(HANDOFF_DIR)/SHA256SUMS: $(filter-out $(HANDOFF_DIR)/SHA256SUMS $(HANDOFF_REPORTS)/%,$(HANDOFF_VIEWS))
	cd $(HANDOFF_DIR) && sha256sum $(notdir $^) > SHA256SUMS

# The same checks on any given file, for the kept bad inputs
HANDOFF_CHECK_LEF ?= $(HANDOFF_DIR)/rundu_vst.lef
HANDOFF_CHECK_DEF ?= $(HANDOFF_DIR)/rundu_vst.def
HANDOFF_CHECK_DIR ?= $(HANDOFF_REPORTS)

check-handoff-lef:
	mkdir -p $(HANDOFF_CHECK_DIR)
	python3 scripts/check_lef.py --lef $(HANDOFF_CHECK_LEF) --def $(HANDOFF_CHECK_DEF) \
	  --table $(HANDOFF_CHECK_DIR)/lef_pins.txt

HANDOFF_CHECK_FLAT ?= $(HANDOFF_REPORTS)/ports_flat_slow.txt
HANDOFF_CHECK_MODEL ?= $(HANDOFF_REPORTS)/ports_model_slow.txt

check-handoff-ports:
	mkdir -p $(HANDOFF_CHECK_DIR)
	python3 scripts/compare_ports.py --flat $(HANDOFF_CHECK_FLAT) --model $(HANDOFF_CHECK_MODEL) --corner slow \
	  --bounded $(HANDOFF_BOUNDED_PORTS) --output $(HANDOFF_CHECK_DIR)/model_check.txt

HANDOFF_CHECK_REPORT ?= $(SIGNOFF_REPORT)
HANDOFF_CHECK_TIMING ?= $(HANDOFF_REPORTS)

check-handoff-slack:
	mkdir -p $(HANDOFF_CHECK_DIR)
	python3 scripts/compare_signoff.py --report $(HANDOFF_CHECK_REPORT) --def $(HANDOFF_CHECK_DEF) \
	  --layout $(HANDOFF_FLOW_DIR)/final.def \
	  $(foreach session,$(HANDOFF_SESSIONS),--session $(subst _,:,$(session)):$(HANDOFF_CHECK_TIMING)/timing_$(session).log) \
	  --output $(HANDOFF_CHECK_DIR)/signoff_slack.txt

# A fresh session on a given SDC, then the comparison, for a bad input that edits the constraints
HANDOFF_CHECK_SESSION ?= shift_slow
HANDOFF_CHECK_SDC ?= $(HANDOFF_DIR)/rundu_vst_$(HANDOFF_CHECK_SESSION).sdc

check-handoff-session:
	mkdir -p $(HANDOFF_CHECK_TIMING)
	HANDOFF_CORNER=$(lastword $(subst _, ,$(HANDOFF_CHECK_SESSION))) HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	  HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF_CHECK_SDC) $(STA_RUN) scripts/handoff_timing.tcl \
	  > $(HANDOFF_CHECK_TIMING)/timing_$(HANDOFF_CHECK_SESSION).log 2>&1
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-handoff-slack

# After the sign-off: the hand-off's slack against it, and each kept bad input of these checks
check-handoff: $(HANDOFF_REPORTS)/signoff_slack.txt check-handoff-cases

HANDOFF_CASES = $(wildcard tests/cases/handoff_*)

check-handoff-cases:
	@for folder in $(HANDOFF_CASES); do \
	  name=$$(basename $$folder); out=$(abspath $(HANDOFF_REPORTS))/cases/$$name; rm -rf $$out; mkdir -p $$out; \
	  HANDOFF_DIR=$(HANDOFF_DIR) SIGNOFF_REPORT=$(SIGNOFF_REPORT) python3 $$folder/edit.py $$out > $$out/edit.log 2>&1 \
	    || { echo "$$name: the edit failed, see $$out/edit.log"; exit 1; }; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$(sed "s|@OUT@|$$out|g" $$folder/check) \
	      HANDOFF_CHECK_DIR=$$out/run > $$out/check.log 2>&1; then \
	    echo "$$name: the check passed a bad input"; exit 1; \
	  fi; \
	  expected=$$(cat $$folder/expected); \
	  grep -qF -- "$$expected" $$out/check.log || { echo "$$name: the check failed, but not with '$$expected'"; exit 1; }; \
	  echo "$$name: fails as it should ($$(grep -F -- "$$expected" $$out/check.log | head -1))"; \
	done
