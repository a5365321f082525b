# Functional ECO on the routed layout with laypnr; layout stream with KLayout; pictures with OpenROAD

ECO_FLOW_DIR ?= $(BUILD)/eco/flow
ECO_START_DB ?= $(FLOW_DIR)/final.odb
ECO_START_SPEF ?= $(basename $(ECO_START_DB)).spef
ECO_PATCH_TCL ?= $(ECO_PATCH_DIR)/$(if $(filter metal,$(ECO_METHOD)),spares.tcl,patch.tcl)

ECO_ENV = FLOW_SDC=$(FLOW_SDC) FLOW_DIR=$(ECO_FLOW_DIR) ECO_START_DB=$(ECO_START_DB) \
  ECO_START_SPEF=$(ECO_START_SPEF) ECO_PATCH_TCL=$(ECO_PATCH_TCL) HOLD_REPAIR_TCL=tools/hooks/hold_repair.tcl
ECO_PNR = $(ECO_ENV) $(LAYPNR) -threads $(PNR_THREADS) -no_init -exit --no-guess --allow $(BACK_ALLOW)

ECO_STAGE_INPUTS = $(ECO_START_DB) $(ECO_START_SPEF) $(ECO_PATCH_TCL) $(BACK_COMMON) \
  $(if $(filter metal,$(ECO_METHOD)),flow/eco_metal_apply.tcl flow/eco_metal_route.tcl flow/eco_splice.py \
  flow/eco_metal_finish.tcl,flow/eco_function.tcl tools/hooks/hold_repair.tcl) flow/abstract_straps.tcl
ECO_STAGE_OUTPUTS = $(addprefix $(ECO_FLOW_DIR)/,final.odb final.def final.v final.sdc views.sdc final.lef final.spef \
  final.stream.json)
ECO_VIEW_OUTPUTS = $(foreach corner,slow fast,$(addprefix $(ECO_FLOW_DIR)/final_$(corner),.lib .spef))

.PHONY: eco-final eco-views eco-gds eco-picture eco-backend

eco-final: $(ECO_FLOW_DIR)/final.odb
eco-views: $(ECO_VIEW_OUTPUTS)
eco-gds: $(ECO_FLOW_DIR)/final.gds
eco-picture: $(ECO_FLOW_DIR)/final.png
eco-backend: eco-gds eco-views eco-picture

ifndef stage_sums
define stage_sums
	@mkdir -p $(@D)
	@{ sha256sum $(1) && $(LAYPNR) -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
endif

$(ECO_FLOW_DIR)/final.sums: $(ECO_STAGE_INPUTS) pnr-sums
	$(call stage_sums,$(ECO_STAGE_INPUTS))

ECO_CHECKS = placement power_grid routed route_violations clocked $(TIMED_CHECK)

ifeq ($(ECO_METHOD),metal)
# Metal only: the spares connected on the routed layout, the changed nets routed in a session where every
# other net is held as special wiring (GRT-0300: that session reads no timing), their wiring spliced back, and
# the spliced layout read, checked and written out
$(ECO_STAGE_OUTPUTS) &: $(ECO_FLOW_DIR)/final.sums
	@mkdir -p $(ECO_FLOW_DIR)/reports
	printf 'check_run {}\nsource flow/eco_metal_apply.tcl\n' > $(ECO_FLOW_DIR)/apply.run.tcl
	$(ECO_PNR) --run-record $(ECO_FLOW_DIR)/apply.record.json -log $(ECO_FLOW_DIR)/apply.log \
	  $(ECO_FLOW_DIR)/apply.run.tcl > $(ECO_FLOW_DIR)/apply.out 2>&1 || { tail -20 $(ECO_FLOW_DIR)/apply.out; exit 1; }
	grep '^ECO:' $(ECO_FLOW_DIR)/apply.out
	printf 'check_run {route_violations}\nsource flow/eco_metal_route.tcl\n' > $(ECO_FLOW_DIR)/route.run.tcl
	$(ECO_ENV) $(LAYPNR) -threads $(PNR_THREADS) -no_init -exit --no-guess --allow $(BACK_ALLOW),GRT-0300 \
	  --run-record $(ECO_FLOW_DIR)/route.record.json -log $(ECO_FLOW_DIR)/route.log $(ECO_FLOW_DIR)/route.run.tcl \
	  > $(ECO_FLOW_DIR)/route.out 2>&1 || { grep -v DRT-9828 $(ECO_FLOW_DIR)/route.out | tail -20; exit 1; }
	grep -E '^(ECO:|Router violations|Total wire length =)' $(ECO_FLOW_DIR)/route.out
	python3 flow/eco_splice.py $(ECO_FLOW_DIR)/patched.def $(ECO_FLOW_DIR)/changed_routed.def \
	  $(ECO_FLOW_DIR)/changed_nets.txt $(ECO_FLOW_DIR)/spliced.def
	printf 'check_run {$(ECO_CHECKS)}\nsource flow/eco_metal_finish.tcl\n' > $(ECO_FLOW_DIR)/final.run.tcl
	$(ECO_PNR) --run-record $(ECO_FLOW_DIR)/final.record.json -log $(ECO_FLOW_DIR)/final.log \
	  $(ECO_FLOW_DIR)/final.run.tcl > $(ECO_FLOW_DIR)/final.out 2>&1 \
	  || { tail -20 $(ECO_FLOW_DIR)/final.out; rm -f $(ECO_STAGE_OUTPUTS); exit 1; }
	grep -E '^(After the ECO|The run ends)' $(ECO_FLOW_DIR)/final.out
else
# The router's DRT-1231 on a pin without access is caught in the script, which routes again
$(ECO_STAGE_OUTPUTS) &: $(ECO_FLOW_DIR)/final.sums
	@mkdir -p $(ECO_FLOW_DIR)/reports
	printf 'check_run -handled DRT-1231 {$(ECO_CHECKS)}\nsource flow/eco_function.tcl\n' > $(ECO_FLOW_DIR)/final.run.tcl
	$(ECO_PNR) --run-record $(ECO_FLOW_DIR)/final.record.json -log $(ECO_FLOW_DIR)/final.log \
	  $(ECO_FLOW_DIR)/final.run.tcl || { rm -f $(ECO_STAGE_OUTPUTS); exit 1; }
	@cat $(ECO_FLOW_DIR)/reports/eco_counts.txt
endif

# Timing views, one corner a session, as for the release layout (LPN-0006: the crossing bounds are left out)
$(ECO_FLOW_DIR)/final_%.lib $(ECO_FLOW_DIR)/final_%.spef &: $(ECO_FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/views.sdc \
  flow/views.tcl flow/settings.tcl flow/backend_settings.tcl
	printf 'check_run {$(TIMED_CHECK)}\nsource flow/views.tcl\n' > $(ECO_FLOW_DIR)/views_$*.run.tcl
	VIEW_CORNER=$* FLOW_SDC=$(FLOW_SDC) FLOW_DIR=$(ECO_FLOW_DIR) $(LAYPNR) -threads $(PNR_THREADS) -no_init -exit \
	  --no-guess --allow $(BACK_ALLOW),LPN-0006 --run-record $(ECO_FLOW_DIR)/views_$*.record.json \
	  -log $(ECO_FLOW_DIR)/views_$*.log $(ECO_FLOW_DIR)/views_$*.run.tcl \
	  || { rm -f $(ECO_FLOW_DIR)/final_$*.lib $(ECO_FLOW_DIR)/final_$*.spef; exit 1; }

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.stream.json flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO_FLOW_DIR)/final.stream.json $(ECO_FLOW_DIR)/final.def $@ \
	  > $(ECO_FLOW_DIR)/gds.log 2>&1 || { cat $(ECO_FLOW_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_FLOW_DIR)/gds.log

$(ECO_FLOW_DIR)/final.png $(ECO_FLOW_DIR)/final_clock.png &: $(ECO_FLOW_DIR)/final.def flow/routed_picture.tcl \
  flow/settings.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(ECO_FLOW_DIR)/final.png \
	  PICTURE_CLOCK_PNG=$(ECO_FLOW_DIR)/final_clock.png $(OPENROAD) -no_init -no_splash -exit \
	  flow/routed_picture.tcl > $(ECO_FLOW_DIR)/final.picture.log 2>&1 \
	  || { cat $(ECO_FLOW_DIR)/final.picture.log; exit 1; }
	@test -s $(ECO_FLOW_DIR)/final.png
