# The ECO's sources: a copy of the frozen RTL and testbench with the patches of eco/ applied in order

ECO_DIR ?= $(BUILD)/eco
ECO_SOURCE = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN = $(ECO_SOURCE)/design.json
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_PATCH_DIR = $(ECO_DIR)/patch
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_BASE_FLOW_DIR = $(BUILD)/flow

# Only endpoints that read the changed unit's registers are compared, so a patch names its unit, such as
# u_decoder. for one that changes the request decoder alone. The NCQ priority changes the frame builder alone.
ECO_CHANGED_UNIT ?= u_builder.

# metal: the change goes onto the layout's spare cells and only wires and vias change. Any other value copies the
# cone into the layout as new cells, as release 1.4 did.
ECO_METHOD ?= metal

.PHONY: eco-source eco-cone eco-spares

eco-source: $(ECO_DESIGN)
eco-cone: $(ECO_PATCH_DIR)/patch.tcl

# A patch that no longer applies exactly stops the build
$(ECO_DESIGN): $(ECO_PATCHES) design.json scripts/eco_design.py $(wildcard rtl/*.sv tb/*.sv tb/*.svh)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch \
	    || { echo "FAIL: $$patch does not apply to the frozen sources"; rm -rf $(ECO_SOURCE); exit 1; }; \
	done
	python3 scripts/eco_design.py design.json $(ECO_SOURCE) > $@.new
	mv $@.new $@

# The change's cone, from the routed netlist of the committed sources and the resynthesized patched RTL
$(ECO_PATCH_DIR)/patch.tcl $(ECO_PATCH_DIR)/cone.json &: $(ECO_BASE_FLOW_DIR)/final.v $(ECO_SYNTH_DIR)/rundu_vst.v \
  scripts/eco_cone.py
	test -n '$(ECO_CHANGED_UNIT)' || { echo 'FAIL: ECO_CHANGED_UNIT names no unit for the patch'; exit 1; }
	mkdir -p $(ECO_PATCH_DIR)
	python3 scripts/eco_cone.py --routed $(ECO_BASE_FLOW_DIR)/final.v --synthesized $(ECO_SYNTH_DIR)/rundu_vst.v \
	  --liberty $(SYNTH_LIBERTY) --changed $(ECO_CHANGED_UNIT) --tcl $(ECO_PATCH_DIR)/patch.tcl.new \
	  --report $(ECO_PATCH_DIR)/cone.json > $(ECO_PATCH_DIR)/cone.log 2>&1 \
	  || { cat $(ECO_PATCH_DIR)/cone.log; rm -f $(ECO_PATCH_DIR)/patch.tcl.new; exit 1; }
	cat $(ECO_PATCH_DIR)/cone.log
	mv $(ECO_PATCH_DIR)/patch.tcl.new $(ECO_PATCH_DIR)/patch.tcl

# The cone mapped onto free spares of the routed layout, for a change on metal and vias alone
eco-spares: $(ECO_PATCH_DIR)/spares.tcl

$(ECO_PATCH_DIR)/spares.tcl $(ECO_PATCH_DIR)/spares.json &: $(ECO_PATCH_DIR)/cone.json $(ECO_BASE_FLOW_DIR)/final.def \
  scripts/eco_spares.py scripts/eco_cone.py
	python3 scripts/eco_spares.py --routed $(ECO_BASE_FLOW_DIR)/final.v --synthesized $(ECO_SYNTH_DIR)/rundu_vst.v \
	  --liberty $(SYNTH_LIBERTY) --cone $(ECO_PATCH_DIR)/cone.json --def $(ECO_BASE_FLOW_DIR)/final.def \
	  --platform $(CHECK_PLATFORM) --tcl $(ECO_PATCH_DIR)/spares.tcl.new --report $(ECO_PATCH_DIR)/spares.json \
	  > $(ECO_PATCH_DIR)/spares.log 2>&1 \
	  || { cat $(ECO_PATCH_DIR)/spares.log; rm -f $(ECO_PATCH_DIR)/spares.tcl.new; exit 1; }
	cat $(ECO_PATCH_DIR)/spares.log
	mv $(ECO_PATCH_DIR)/spares.tcl.new $(ECO_PATCH_DIR)/spares.tcl

# The ECO'd layout's timing views against those of the layout under it, table by table
.PHONY: eco-model-diff

eco-model-diff: $(foreach corner,slow fast,$(ECO_BASE_FLOW_DIR)/final_$(corner).lib $(ECO_FLOW_DIR)/final_$(corner).lib)
	for corner in slow fast; do \
	  python3 scripts/compare_models.py --before $(ECO_BASE_FLOW_DIR)/final_$$corner.lib \
	    --after $(ECO_FLOW_DIR)/final_$$corner.lib > $(ECO_DIR)/model_diff_$$corner.txt \
	    || { cat $(ECO_DIR)/model_diff_$$corner.txt; exit 1; }; \
	  echo "== $$corner"; cat $(ECO_DIR)/model_diff_$$corner.txt; \
	done

# The ECO'd abstract must keep the outline and pins of the layout under it
ECO_CHECK_LEF ?= $(ECO_FLOW_DIR)/final.lef
ECO_REFERENCE_LEF ?= $(ECO_BASE_FLOW_DIR)/final.lef
.PHONY: eco-check-lef

eco-check-lef:
	python3 scripts/compare_lef.py --reference $(ECO_REFERENCE_LEF) --lef $(ECO_CHECK_LEF)
