# Pictures for the documents

.PHONY: layout-picture

# The README's pictures of the routed block and its clock tree, at 0.5 um a pixel
layout-picture: $(FLOW_DIR)/final.def flow/routed_picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=doc/layout.png \
	  PICTURE_CLOCK_PNG=doc/layout_clock.png PICTURE_RESOLUTION=0.5 \
	  openroad -no_init -no_splash -exit flow/routed_picture.tcl > $(BUILD)/layout_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/layout_picture.log; exit 1; }
