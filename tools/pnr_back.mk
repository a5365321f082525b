# Clock tree, routing, ECO and hand-off views with laypnr; layout stream with KLayout; pictures with OpenROAD

FLOW_DIR ?= $(BUILD)/flow
FLOW_SDC ?= constraints/func.sdc
PNR_THREADS ?= 4
LAYPNR ?= laypnr
OPENROAD ?= openroad
PYTHON_EXE ?= python3

# Messages that --no-guess lets pass:
#   STA-1140  the macros' single typical view is read into both corners
#   STA-1122  the fast RVT library's XOR and XNOR cells carry an extra unconditional arc that the slow one lacks
#   DRT-9890  the technology LEF's density rules, which the router does not apply
#   GRT-0041  the grid's rails end half a rail width beyond the die edge
#   STA-1556  with both corners loaded, the run's own checks read the slow one
BACK_ALLOW = STA-1140,STA-1122,DRT-9890,GRT-0041,STA-1556$(if $(PNR_ALLOW),$(comma)$(PNR_ALLOW))
comma := ,

# The checks that end each run; TIMED_CHECK= leaves out the one for untimed ends
TIMED_CHECK ?= timed

BACK_ENV = FLOW_SDC=$(FLOW_SDC) FLOW_DIR=$(FLOW_DIR) PRE_GLOBAL_ROUTE_TCL=tools/hooks/pre_global_route.tcl \
  HOLD_REPAIR_TCL=tools/hooks/hold_repair.tcl
BACK_PNR = $(BACK_ENV) $(LAYPNR) -threads $(PNR_THREADS) -no_init -exit --no-guess --allow $(BACK_ALLOW)

BACK_COMMON = $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.tcl) flow/settings.tcl flow/backend_settings.tcl flow/extract.tcl \
  flow/corners.tcl
CTS_INPUTS = $(FLOW_DIR)/place.odb $(BACK_COMMON) flow/cts.tcl flow/scan_reorder.tcl flow/spare_reach.tcl
GRT_INPUTS = $(FLOW_DIR)/cts.odb $(BACK_COMMON) flow/global_route.tcl flow/hold_prune.tcl flow/spare_reach.tcl \
  tools/hooks/pre_global_route.tcl tools/hooks/hold_repair.tcl
ROUTE_INPUTS = $(FLOW_DIR)/grt.odb $(BACK_COMMON) flow/route.tcl
ECO_INPUTS = $(FLOW_DIR)/route.odb $(BACK_COMMON) flow/eco.tcl flow/hold_prune.tcl flow/spare_reach.tcl flow/port_hold.tcl flow/goal_sizing.tcl tools/hooks/hold_repair.tcl
FINAL_INPUTS = $(FLOW_DIR)/eco.odb $(BACK_COMMON) flow/finish.tcl flow/abstract_straps.tcl
FINAL_OUTPUTS = $(addprefix $(FLOW_DIR)/,final.odb final.def final.v final.sdc views.sdc final.lef final.spef \
  final.stream.json)
VIEW_OUTPUTS = $(foreach corner,slow fast,$(FLOW_DIR)/final_$(corner).lib $(FLOW_DIR)/final_$(corner).spef)

.PHONY: cts global-route route eco final views gds final-picture backend pnr-sums

cts: $(FLOW_DIR)/cts.odb
global-route: $(FLOW_DIR)/grt.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.odb
views: $(VIEW_OUTPUTS)
gds: $(FLOW_DIR)/final.gds
final-picture: $(FLOW_DIR)/final.png
backend: gds views final-picture

# A stage reruns when the content of its inputs or the tool's version changes, not their dates
ifndef stage_sums
define stage_sums
	@mkdir -p $(@D)
	@{ sha256sum $(1) && $(LAYPNR) -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
endif

# One laypnr run a stage: the checks named end it with their verdict, and a failed stage leaves no database
define back_stage
	@mkdir -p $(FLOW_DIR)/reports
	printf 'check_run {$(2)}\nsource flow/$(1).tcl\n' > $(FLOW_DIR)/$(3).run.tcl
	$(BACK_PNR) --run-record $(FLOW_DIR)/$(3).record.json -log $(FLOW_DIR)/$(3).log $(FLOW_DIR)/$(3).run.tcl \
	  || { rm -f $(4); exit 1; }
endef

$(FLOW_DIR)/cts.sums: $(CTS_INPUTS) pnr-sums
	$(call stage_sums,$(CTS_INPUTS))

$(FLOW_DIR)/grt.sums: $(GRT_INPUTS) pnr-sums
	$(call stage_sums,$(GRT_INPUTS))

$(FLOW_DIR)/route.sums: $(ROUTE_INPUTS) pnr-sums
	$(call stage_sums,$(ROUTE_INPUTS))

$(FLOW_DIR)/eco.sums: $(ECO_INPUTS) pnr-sums
	$(call stage_sums,$(ECO_INPUTS))

$(FLOW_DIR)/final.sums: $(FINAL_INPUTS) pnr-sums
	$(call stage_sums,$(FINAL_INPUTS))

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.sums
	$(call back_stage,cts,placement power_grid clocked $(TIMED_CHECK),cts,$@)

# Overflow stops the global route, so a detailed route always starts from a clean one
$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/grt.sums
	$(call back_stage,global_route,placement clocked $(TIMED_CHECK),grt,$@ $(FLOW_DIR)/grt.guide)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.sums
	$(call back_stage,route,routed route_violations,route,$@)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.sums
	$(call back_stage,eco,routed route_violations,eco,$@)

$(FLOW_DIR)/final.odb $(filter-out $(FLOW_DIR)/final.odb,$(FINAL_OUTPUTS)) &: $(FLOW_DIR)/final.sums
	$(call back_stage,finish,placement power_grid routed route_violations clocked $(TIMED_CHECK),final,$(FINAL_OUTPUTS))

# Timing views, one corner a session. The model leaves out the crossing bounds, which name a clock with -to, so
# it is the tighter for them (LPN-0006).
$(FLOW_DIR)/final_%.lib $(FLOW_DIR)/final_%.spef &: $(FLOW_DIR)/final.odb $(FLOW_DIR)/views.sdc flow/views.tcl \
  flow/settings.tcl flow/backend_settings.tcl
	printf 'check_run {$(TIMED_CHECK)}\nsource flow/views.tcl\n' > $(FLOW_DIR)/views_$*.run.tcl
	VIEW_CORNER=$* $(BACK_PNR),LPN-0006 --run-record $(FLOW_DIR)/views_$*.record.json -log $(FLOW_DIR)/views_$*.log \
	  $(FLOW_DIR)/views_$*.run.tcl || { rm -f $(FLOW_DIR)/final_$*.lib $(FLOW_DIR)/final_$*.spef; exit 1; }

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.stream.json flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(FLOW_DIR)/final.stream.json $(FLOW_DIR)/final.def $@ > $(FLOW_DIR)/gds.log 2>&1 \
	  || { cat $(FLOW_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(FLOW_DIR)/gds.log

$(FLOW_DIR)/final.png $(FLOW_DIR)/final_clock.png &: $(FLOW_DIR)/final.def flow/routed_picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(FLOW_DIR)/final.png \
	  PICTURE_CLOCK_PNG=$(FLOW_DIR)/final_clock.png $(OPENROAD) -no_init -no_splash -exit flow/routed_picture.tcl \
	  > $(FLOW_DIR)/final.picture.log 2>&1 || { cat $(FLOW_DIR)/final.picture.log; exit 1; }
	@test -s $(FLOW_DIR)/final.png

# Reports on the final layout, outside the checks: hold cells by the endpoint that each serves, in both modes at
# both corners, and the clock arrivals at the registers and macros
HOLD_DIR ?= $(BUILD)/hold
.PHONY: hold-classes hold-history clock-arrivals

# A layout in another folder, such as a release's, is read as it stands and never rebuilt
OWN_LAYOUT = $(if $(filter $(abspath $(BUILD)/flow),$(abspath $(FLOW_DIR))),$(FLOW_DIR)/final.odb)

hold-classes: $(OWN_LAYOUT)
	@test -f $(FLOW_DIR)/final.odb || { echo "FAIL: no $(FLOW_DIR)/final.odb"; exit 1; }
	@mkdir -p $(HOLD_DIR)
	for mode in func shift; do \
	  HOLD_OUTPUT=$(HOLD_DIR) HOLD_MODE=$$mode HOLD_DB=$(FLOW_DIR)/final.odb HOLD_SDC=constraints/$$mode.sdc \
	    HOLD_SPEF=$(FLOW_DIR)/final.spef $(LAYPNR) -threads $(PNR_THREADS) -no_init -exit --no-guess \
	    --allow $(BACK_ALLOW) scripts/hold_chains.tcl > $(HOLD_DIR)/$$mode.log 2>&1 \
	    || { tail -5 $(HOLD_DIR)/$$mode.log; exit 1; }; \
	done
	python3 scripts/hold_classes.py $(HOLD_DIR) --groups 20 | tee $(HOLD_DIR)/classes.txt

# The cells of each stage's database, to tell where the hold cells came from; reads the files of hold-classes
HISTORY_STAGES = cts grt route eco final

hold-history: hold-classes
	for stage in $(HISTORY_STAGES); do \
	  test -f $(FLOW_DIR)/$$stage.odb || { echo "FAIL: no $(FLOW_DIR)/$$stage.odb"; exit 1; }; \
	  HISTORY_DB=$(FLOW_DIR)/$$stage.odb HISTORY_OUTPUT=$(HOLD_DIR)/history_$$stage.txt $(LAYPNR) \
	    -threads $(PNR_THREADS) -no_init -exit --no-guess --allow $(BACK_ALLOW) scripts/hold_history.tcl \
	    > $(HOLD_DIR)/history_$$stage.log 2>&1 || { tail -5 $(HOLD_DIR)/history_$$stage.log; exit 1; }; \
	done
	python3 scripts/hold_history.py $(HOLD_DIR) $(HISTORY_STAGES) | tee $(HOLD_DIR)/history.txt

clock-arrivals: $(FLOW_DIR)/final.odb
	@mkdir -p $(HOLD_DIR)
	for corner in fast slow; do \
	  ARRIVAL_CORNER=$$corner ARRIVAL_DB=$(FLOW_DIR)/final.odb ARRIVAL_SDC=constraints/func.sdc \
	    ARRIVAL_SPEF=$(FLOW_DIR)/final.spef ARRIVAL_OUTPUT=$(HOLD_DIR)/arrivals_$$corner.txt \
	    $(LAYPNR) -threads $(PNR_THREADS) -no_init -exit --no-guess --allow $(BACK_ALLOW) scripts/clock_arrivals.tcl \
	    > $(HOLD_DIR)/arrivals_$$corner.log 2>&1 || { tail -5 $(HOLD_DIR)/arrivals_$$corner.log; exit 1; }; \
	done
	python3 scripts/clock_arrivals.py fast=$(HOLD_DIR)/arrivals_fast.txt slow=$(HOLD_DIR)/arrivals_slow.txt \
	  | tee $(HOLD_DIR)/arrivals.txt
