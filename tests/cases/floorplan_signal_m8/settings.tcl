# The flow's settings with signal routing let up to M8
source flow/settings.tcl
set signal_top_layer M8
