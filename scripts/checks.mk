# The project's own checks beside the sign-off command; the simulations' command lines are in tools/checks_sim.mk

CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# Layout under check: the final one once it exists, else the placed one
CHECK_NETLIST ?= $(firstword $(wildcard $(BUILD)/flow/final.v) $(BUILD)/flow/place.v)
CHECK_DEF ?= $(firstword $(wildcard $(BUILD)/flow/final.def) $(BUILD)/flow/place.def)
CHECK_FLOORPLAN_DEF ?= $(BUILD)/flow/floorplan.def
CHECK_SYNTH ?= $(BUILD)/synth/rundu_vst.v
CHECK_RTL ?= $(filter-out models/%,$(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv)))
CHECK_MODELS ?= $(wildcard models/*.sv)
CHECK_SDC_DIR ?= constraints
CHECK_MODES ?= $(or $(shell python3 -c 'import tomllib; print(*[mode["name"] for mode in tomllib.load(open("signoff/rundu_vst.toml", "rb")).get("mode", [])])' 2>/dev/null),func shift)
CHECK_CASES ?= $(wildcard tests/cases/scan_* tests/cases/reset_* tests/cases/grade_* tests/cases/sources_* tests/cases/cells_* \
  tests/cases/leakage_* tests/cases/eco_* tests/cases/abstract_*)

# Feed points: the sign-off configuration's once they are pasted there, else the ones written here
POWER_SOURCES ?= $(if $(shell grep -s '^sources\.' signoff/rundu_vst.toml),signoff/rundu_vst.toml,$(CHECKS_DIR)/power_sources.toml)

.PHONY: checks check-scan-shift check-reset-unknowns check-grade check-power-sources power-sources check-cells \
  check-cases check-bench-run ir-sweep

checks: check-scan-shift check-reset-unknowns check-grade check-power-sources check-cells

# The kit models its RVT cells only. LVT and SLVT cells have the same function, so they take copies under
# their own names; the primitives inside are guarded and are defined once.
CELL_MODELS = $(addprefix $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) $(CHECK_PLATFORM)/verilog/stdcell/empty.v

$(CHECKS_DIR)/cells.v: $(CELL_MODELS)
	mkdir -p $(@D)
	for flavour in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(CELL_MODELS); done > $@

# Scan shift through every chain, lengths traced from the netlist
check-scan-shift: $(CHECKS_DIR)/cells.v
	mkdir -p $(CHECKS_DIR)/scan
	python3 scripts/scan_chains.py $(CHECK_NETLIST) $(CHECKS_DIR)/scan/chains.svh
	$(call check_simulation,scan_shift_tb,$(CHECKS_DIR)/scan,$(CHECKS_DIR)/cells.v $(CHECK_MODELS) $(CHECK_NETLIST) \
	  tb/scan_shift_tb.sv,$(CHECKS_DIR)/scan/shift.log); status=$$?; cat $(CHECKS_DIR)/scan/shift.log; \
	  test $$status -eq 0 && grep -q '^Scan shift: 20 passed, 0 failed$$' $(CHECKS_DIR)/scan/shift.log \
	  || { echo "FAIL: the scan shift simulation did not pass all 20 chains"; exit 1; }

# Control outputs and assertions after reset, on the RTL, the synthesized netlist and the layout's netlist. Each
# run's exit status goes beside its log, and a run that takes over five minutes is stopped and fails.
check-reset-unknowns: $(CHECKS_DIR)/cells.v
	mkdir -p $(CHECKS_DIR)/reset
	rm -f $(CHECKS_DIR)/reset/*.log $(CHECKS_DIR)/reset/*.status
	timeout 300 $(call check_simulation,reset_unknown_tb,,$(CHECKS_DIR)/cells.v $(CHECK_RTL) $(CHECK_MODELS) \
	  tb/reset_unknown_tb.sv,$(CHECKS_DIR)/reset/rtl.log); echo $$? > $(CHECKS_DIR)/reset/rtl.status
	timeout 300 $(call check_simulation,reset_unknown_tb,,$(CHECKS_DIR)/cells.v $(CHECK_SYNTH) $(CHECK_MODELS) \
	  tb/reset_unknown_tb.sv,$(CHECKS_DIR)/reset/synthesized.log); echo $$? > $(CHECKS_DIR)/reset/synthesized.status
	timeout 300 $(call check_simulation,reset_unknown_tb,,$(CHECKS_DIR)/cells.v $(CHECK_NETLIST) $(CHECK_MODELS) \
	  tb/reset_unknown_tb.sv,$(CHECKS_DIR)/reset/layout.log); echo $$? > $(CHECKS_DIR)/reset/layout.status
	SIMULATION_ERRORS='$(CHECK_SIMULATION_ERRORS)' SIMULATION_DETAIL='$(CHECK_SIMULATION_DETAIL)' \
	  sh scripts/tally.sh "Reset unknowns" $(addprefix $(CHECKS_DIR)/reset/,rtl.log synthesized.log layout.log)

# SLVT share, clock trunk layers and utilization of the layout; the grade in each mode's constraints as read
check-grade:
	mkdir -p $(CHECKS_DIR)/grade
	for mode in $(CHECK_MODES); do \
	  rm -f $(CHECKS_DIR)/grade/$$mode.sdc; \
	  CHECK_NETLIST=$(CHECK_NETLIST) CHECK_MODE_SDC=$(CHECK_SDC_DIR)/$$mode.sdc CHECK_WRITTEN_SDC=$(CHECKS_DIR)/grade/$$mode.sdc \
	    sta -no_init -no_splash -exit scripts/grade_sdc.tcl > $(CHECKS_DIR)/grade/$$mode.log 2>&1 \
	    || { grep -E '^Error' $(CHECKS_DIR)/grade/$$mode.log; rm -f $(CHECKS_DIR)/grade/$$mode.sdc; }; \
	done
	python3 scripts/check_grade.py --def $(CHECK_DEF) --floorplan-def $(CHECK_FLOORPLAN_DEF) --platform $(CHECK_PLATFORM) \
	  --sdc $(foreach mode,$(CHECK_MODES),$(mode)=$(CHECKS_DIR)/grade/$(mode).sdc)

# Feed points for the IR-drop analysis, to paste under [power] in the sign-off configuration. Neither target
# names the layout as a prerequisite, so that a check never starts a layout stage.
power-sources:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/power_sources.py --def $(CHECK_DEF) --output $(CHECKS_DIR)/power_sources.toml
	cat $(CHECKS_DIR)/power_sources.toml

check-power-sources: $(if $(filter $(CHECKS_DIR)/power_sources.toml,$(POWER_SOURCES)),power-sources)
	python3 scripts/check_power_sources.py --def $(CHECK_DEF) --sources $(POWER_SOURCES)

# Hold cells of the final layout, counted by class
# Release 1.5's and 1.6's own target, not a limit of the specification (release 1.3 asked for at most 6,000)
CHECK_MAX_HOLD_CELLS ?= 2500
CHECK_CELLS_DEF ?= $(FLOW_DIR)/final.def

check-cells:
	mkdir -p $(CHECKS_DIR)/cells
	python3 scripts/cell_count.py --def $(CHECK_CELLS_DEF) --platform $(CHECK_PLATFORM) \
	  --max-hold $(CHECK_MAX_HOLD_CELLS) > $(CHECKS_DIR)/cells/count.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/cells/count.log; exit $$status

# The abstract keeps release 1.5's outline, pins and pin shapes, which equal release 1.4's and which the chip has
# placed and wired to
ABSTRACT_REFERENCE ?= signoff/abstract_release_1.5.txt
ABSTRACT_LEF ?= $(FLOW_DIR)/final.lef

.PHONY: check-abstract

check-abstract:
	python3 scripts/compare_lef.py --reference $(ABSTRACT_REFERENCE) --lef $(ABSTRACT_LEF)

# The flow's parasitics of a routed layout against the sign-off's, net by net and on the worst setup and hold
# ends, with the fit of the estimates before routing. PARASITICS_SIGNOFF names a sign-off run's parasitics
# folder on the same layout. PARASITICS_SPEFS may add other extractions as LABEL FILE pairs.
PARASITICS_LAYOUT ?= $(FLOW_DIR)
PARASITICS_SIGNOFF ?= $(BUILD)/signoff/rundu_vst/parasitics
PARASITICS_DIR ?= $(CHECKS_DIR)/parasitics
PARASITICS_SPEFS ?= flow $(PARASITICS_LAYOUT)/final.spef
PARASITICS_RUN = openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit

.PHONY: parasitics-correlation

parasitics-correlation:
	mkdir -p $(PARASITICS_DIR)
	python3 scripts/parasitics_compare.py --reference $(PARASITICS_SIGNOFF)/SS.spef --def $(PARASITICS_LAYOUT)/final.def \
	  $(foreach pair,$(shell echo '$(PARASITICS_SPEFS)' | xargs -n 2 | tr ' ' '='),--spef $(pair)) \
	  --platform-rc $(CHECK_PLATFORM)/setRC.tcl > $(PARASITICS_DIR)/nets.txt
	PARASITICS_DEF=$(PARASITICS_LAYOUT)/final.def PARASITICS_SLACKS=$(PARASITICS_DIR)/slacks.txt \
	  PARASITICS_SPEFS="$(PARASITICS_SPEFS) signoff $(PARASITICS_SIGNOFF)/SS.spef" $(PARASITICS_RUN) \
	  scripts/parasitics_slacks.tcl > $(PARASITICS_DIR)/slacks.log 2>&1 || { tail $(PARASITICS_DIR)/slacks.log; exit 1; }
	python3 scripts/parasitics_compare.py --reference $(PARASITICS_SIGNOFF)/SS.spef --slacks $(PARASITICS_DIR)/slacks.txt \
	  > $(PARASITICS_DIR)/slacks.md
	cat $(PARASITICS_DIR)/nets.txt $(PARASITICS_DIR)/slacks.md

# Data-net repair of the final layout by the driver of each repaired signal, its span and its fanout
.PHONY: repair-by-driver

repair-by-driver:
	mkdir -p $(CHECKS_DIR)/cells
	python3 scripts/repair_by_driver.py --def $(CHECK_CELLS_DEF) --verilog $(CHECK_NETLIST) --platform $(CHECK_PLATFORM) \
	  | tee $(CHECKS_DIR)/cells/repair_by_driver.txt

# Static drop at other bump pitches. Each pitch gets a configuration of its own in the build folder, a copy of the
# project's with that pitch's feed points, and its own run folder. A pitch whose run gives no figure fails the
# target after the table.
IR_PITCHES ?= 50 60 70 80 85 90 100
IR_SWEEP_DIR ?= $(BUILD)/ir_sweep
IR_THREADS ?= $(SIGNOFF_THREADS)

ir-sweep:
	mkdir -p $(IR_SWEEP_DIR)
	@for pitch in $(IR_PITCHES); do \
	  folder=$(IR_SWEEP_DIR)/pitch_$$pitch; rm -rf $$folder; mkdir -p $$folder; start=$$(date +%s); \
	  python3 scripts/power_sources.py --def $(CHECK_DEF) --pitch $$pitch --output $$folder/sources.toml \
	    > $$folder/signoff.log 2>&1 \
	  && python3 scripts/ir_sweep.py config --config $(SIGNOFF_CONFIG) --sources $$folder/sources.toml \
	    --pitch $$pitch --output $$folder/rundu_vst.toml >> $$folder/signoff.log 2>&1 \
	  && signoff run $$folder/rundu_vst.toml -D build=$(BUILD) -j $(IR_THREADS) --only ir --out $$folder/run \
	    >> $$folder/signoff.log 2>&1; \
	  echo "$$pitch um: $$(tail -n 1 $$folder/signoff.log), $$(( $$(date +%s) - start )) s"; \
	done
	python3 scripts/ir_sweep.py table --output $(IR_SWEEP_DIR)/table.txt \
	  $(foreach pitch,$(IR_PITCHES),--run $(pitch):$(IR_SWEEP_DIR)/pitch_$(pitch)/run)

# Each kept bad input must fail its check with the expected message
# One bench run on the RTL, for a planted fault that an assertion must catch. The run's error lines are
# printed, so the fault's entry can name the assertion that it expects.
CHECK_BENCH ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
CHECK_BENCH_TOP ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])'))
CHECK_BENCH_RUN ?= +test=workload
CHECK_BENCH_PERIOD ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'))

check-bench-run: $(CHECKS_DIR)/cells.v
	mkdir -p $(CHECKS_DIR)/bench
	timeout 600 $(call check_simulation,$(CHECK_BENCH_TOP),,$(CHECKS_DIR)/cells.v $(CHECK_RTL) $(CHECK_MODELS) \
	  $(CHECK_BENCH) $(CHECK_BENCH_RUN) +period_ns=$(CHECK_BENCH_PERIOD),$(CHECKS_DIR)/bench/run.log); \
	  status=$$?; grep -E '$(CHECK_SIMULATION_ERRORS)|$(CHECK_SIMULATION_DETAIL)|^BENCH (PASS|FAIL)' \
	    $(CHECKS_DIR)/bench/run.log | head -20; \
	  test $$status -eq 0 && grep -q '^BENCH PASS$$' $(CHECKS_DIR)/bench/run.log \
	  && ! grep -q '^BENCH FAIL' $(CHECKS_DIR)/bench/run.log \
	  || { echo "FAIL: the bench run $(CHECK_BENCH_RUN) did not pass"; exit 1; }

check-cases:
	@for folder in $(CHECK_CASES); do \
	  name=$$(basename $$folder); out=$(abspath $(CHECKS_DIR))/cases/$$name; rm -rf $$out; mkdir -p $$out; \
	  CHECK_NETLIST=$(CHECK_NETLIST) CHECK_SYNTH=$(CHECK_SYNTH) CHECK_DEF=$(CHECK_DEF) \
	    CHECK_FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF) CHECK_SDC_DIR=$(CHECK_SDC_DIR) \
	    python3 $$folder/edit.py $$out > $$out/edit.log 2>&1 \
	    || { echo "$$name: the edit failed, see $$out/edit.log"; exit 1; }; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$(sed "s|@OUT@|$$out|g" $$folder/check) \
	      CHECKS_DIR=$$out/run > $$out/check.log 2>&1; then \
	    echo "$$name: the check passed a bad input"; exit 1; \
	  fi; \
	  expected=$$(cat $$folder/expected); \
	  grep -qF -- "$$expected" $$out/check.log || { echo "$$name: the check failed, but not with '$$expected'"; exit 1; }; \
	  echo "$$name: fails as it should ($$(grep -F -- "$$expected" $$out/check.log | head -1))"; \
	done

# Leakage of the final layout at SS and TT, by class and threshold flavour. No limit is set on it.
LEAKAGE_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
LEAKAGE_FLOW_DIR ?= $(FLOW_DIR)

.PHONY: leakage

leakage:
	mkdir -p $(CHECKS_DIR)/leakage
	FLOW_HOME=$(LEAKAGE_FLOW_HOME) python3 scripts/leakage.py --flow-dir $(LEAKAGE_FLOW_DIR) --platform $(CHECK_PLATFORM) \
	  --output $(CHECKS_DIR)/leakage

# The 1.0 GHz layout's power on the workload at 900 MHz, for the product that keeps the slower clock: the
# sign-off's power check alone, with the core clock of the design file and the functional SDC at 1.111 ns
POWER_900_DIR = $(BUILD)/power_900

.PHONY: power-900

power-900:
	mkdir -p $(POWER_900_DIR)
	python3 scripts/grade_design.py design.json 1.111 > $(POWER_900_DIR)/design.json
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -D design=$(POWER_900_DIR)/design.json \
	  -D func_sdc=constraints/func_900.sdc -j $(SIGNOFF_THREADS) --only power --out $(BUILD)/signoff/power_900
	python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	  print("Power at 900 MHz: %.2f mW" % figures["power_mw"])' $(BUILD)/signoff/power_900/report.json
