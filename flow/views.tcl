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

# The kit's extraction rules have a single corner, so both views rest on the same parasitics
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/final_$corner.spef
read_spef $results/final_$corner.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The model writer applies the grade's derates (OCV on both sides, aging late), so the model carries them and the
# chip must not derate the block's cell again. The comment says so, with the derates as read.
write_timing_model -library_name ${design}_$corner $results/final_$corner.lib
set channel [open $results/views.sdc]
set derates [lsearch -all -inline -regexp [split [read $channel] "\n"] {^set_timing_derate [^\[]*$}]
close $channel
if {![llength $derates]} {
  error "views.sdc sets no derate"
}
set comment "Derates folded in, not to be applied again: [join [lmap line $derates {string range $line 18 end}] {, }], with the macros' own on their cells"
set channel [open $results/final_$corner.lib]
set model [read $channel]
close $channel
if {![regsub {comment : "";} $model "comment : \"$comment\";" model]} {
  error "no comment line in the written model"
}
set channel [open $results/final_$corner.lib w]
puts -nonewline $channel $model
close $channel
