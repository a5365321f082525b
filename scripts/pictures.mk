# Pictures and figures for the documents

NOTES_DIR ?= $(BUILD)/notes
NOTES_DEF ?= $(FLOW_DIR)/final.def
NOTES_THREADS ?= 2
SPARSE_PITCH ?= 100

.PHONY: layout-picture pin-table ir-sparse $(NOTES_DIR)/ir_sparse.toml

# The README's floorplan picture, and the clock tree alone at 0.5 um a pixel. The routed picture that the
# clock script also writes is left in the notes folder.
LAYOUT_PICTURE ?= doc/layout.png
# The ECO's cells are drawn in red on the ECO'd layout, and so are the used spares of a metal-only ECO
PICTURE_ECO = $(findstring eco/flow,$(NOTES_DEF))
PICTURE_HIGHLIGHT ?= $(if $(PICTURE_ECO),$(if $(filter metal,$(ECO_METHOD)),,eco_))
PICTURE_USED_SPARES ?= $(if $(PICTURE_ECO),$(if $(filter metal,$(ECO_METHOD)),$(ECO_PATCH_DIR)/spares.json))
CLOCK_PICTURE ?= doc/layout_clock.png
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

layout-picture: flow/floorplan_picture.py flow/routed_picture.tcl flow/settings.tcl
	test -f $(NOTES_DEF) || { echo "no layout at $(NOTES_DEF)"; exit 1; }
	mkdir -p $(NOTES_DIR)
	FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) $(PICTURE_PYTHON) flow/floorplan_picture.py --def $(NOTES_DEF) \
	  --output $(LAYOUT_PICTURE) $(if $(PICTURE_HIGHLIGHT),--highlight $(PICTURE_HIGHLIGHT)) \
	  $(if $(PICTURE_USED_SPARES),--used-spares $(PICTURE_USED_SPARES))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(NOTES_DEF) PICTURE_PNG=$(NOTES_DIR)/layout_routed.png \
	  PICTURE_CLOCK_PNG=$(CLOCK_PICTURE) PICTURE_RESOLUTION=0.5 \
	  openroad -no_init -no_splash -exit flow/routed_picture.tcl > $(NOTES_DIR)/layout_picture.log 2>&1 \
	  || { tail -20 $(NOTES_DIR)/layout_picture.log; exit 1; }

# Signal pins by edge and interface, for the integration notes
pin-table:
	test -f $(NOTES_DEF) || { echo "no layout at $(NOTES_DEF)"; exit 1; }
	python3 scripts/pin_table.py --def $(NOTES_DEF)

# The sign-off configuration with the bumps of a sparser bump map as its only feed points. Every other
# table, the limits included, stays as signed off. The layout is read as it stands and never rebuilt from
# here, so that the figure belongs to the run that made it.
$(NOTES_DIR)/ir_sparse.toml: signoff/rundu_vst.toml scripts/power_sources.py
	test -f $(NOTES_DEF) || { echo "no layout at $(NOTES_DEF)"; exit 1; }
	mkdir -p $(@D)
	python3 scripts/power_sources.py --def $(NOTES_DEF) --pitch $(SPARSE_PITCH) --output $(@D)/sources_sparse.toml
	{ echo "# Written by make $@: signoff/rundu_vst.toml with a $(SPARSE_PITCH) um bump map"; \
	  awk 'FNR == NR { if ($$0 ~ /^sources\./) sources = sources $$0 "\n"; next } \
	       /^\[/ { inside = ($$0 == "[power]") } \
	       inside && (/^sources\./ || /^#/) { next } \
	       { print } \
	       $$0 == "[power]" { printf "%s", sources }' $(@D)/sources_sparse.toml signoff/rundu_vst.toml; } > $@
	signoff validate $@

# Static drop at the sparser feed, on the layout under $(BUILD)/flow
ir-sparse: $(NOTES_DIR)/ir_sparse.toml
	signoff run $< -D build=$(BUILD) -j $(NOTES_THREADS) --only ir --out $(NOTES_DIR)/ir_sparse
