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

# Shift mode holds scan_en at 1, which opens every clock gate. The kit's gate models switch their rising clock
# arc off once the test enable is a constant, so the timer would leave every gated register without an active
# edge, out of its timing and out of the budgets' mean arrival. The test enables of the gates are therefore
# left unknown, and the timer passes both edges through each gate as the sign-off does. The spare gates, whose
# clock pin is tied, pass no clock and are left as they are.
if {[file rootname [file tail $::env(HANDOFF_MODE_SDC)]] eq "shift"} {
  set clock_gates {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set clock_net [get_nets -of_objects [get_pins -of_objects $gate -filter "name == CLK"]]
    set drivers [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
    if {[llength $drivers] && [string match TIE* [get_property [lindex $drivers 0] ref_name]]} {
      continue
    }
    lappend clock_gates $gate
  }
  set_logic_dc [get_pins -of_objects $clock_gates -filter "name == SE"]
}

# The port budgets take their reference pin from the propagated tree, which the sign-off also picks at each corner
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_WRITTEN_SDC)
