source flow/settings.tcl
source flow/backend_settings.tcl

# One corner a session: with both loaded, the fast view would take the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}

read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $results/views.sdc
source $wire_rc_script
foreach {layer resistance} $mesh_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# The kit's extraction rules have a single corner, so both views rest on the final layout's parasitics, or on
# the hand-off's own SPEF (VIEW_SPEF)
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  file copy -force $results/final.spef $results/final_$corner.spef
  read_spef $results/final_$corner.spef
}

# These slacks are the model's conditions, not the sign-off's. Without the driving cells the clock and the
# inputs arrive with ideal edges, and the port budgets count from the reference pin of the two-corner session.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The model writer applies the derates to the port checks but not to clock-to-output or clock tree arcs. The
# hand-off folds them into those arcs afterwards, so this file is not the one to give the chip.
set model [expr {[info exists ::env(VIEW_MODEL)] ? $::env(VIEW_MODEL) : "$results/final_$corner.lib"}]
write_timing_model -library_name ${design}_$corner $model
