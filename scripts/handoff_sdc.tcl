# Writes one mode's constraints as resolved at one corner of the routed layout

source flow/settings.tcl
source flow/backend_settings.tcl
set corner $::env(HANDOFF_CORNER)
set libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)

# The port budgets take their reference pin from the propagated tree, which the sign-off also picks at each corner
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_WRITTEN_SDC)
