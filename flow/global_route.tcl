source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl

read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc $constraints
set_estimate_rc
foreach {layer resistance} $mesh_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use_cells

# Signals on M2 to M7; clock nets that drive no register or macro keep to the trunk's layers
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer $routing_layer_adjustment

# Leaf nets of the clock trees, which the tool's own hook holds to M2 to M5. Clock gates are branch points of the
# trunk. The macros' clock nets take the trunk's layers, since the north macros' pins lie 50 um up a channel.
set block [ord::get_db_block]
set clock_leaf_nets {}
set macro_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_nets [[[$inst findITerm $macro_clock_pin] getNet] getName]
  }
}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $cell ref_name]] && ![get_property $cell is_macro]} {
    lappend clock_leaf_nets [get_full_name [get_nets -of_objects $pin]]
  }
}
set clock_leaf_nets [lsort -unique $clock_leaf_nets]

# Nets above the leaf buffers, those whose every load is a buffer, from both clock ports down. The clock layer
# range binds only the global router, and the detailed router joined two tree buffers 1.6 um apart on M2. Each
# of these nets therefore gets the trunk's layers of its own too, which the detailed router keeps to except on
# the way into pins.
set clock_trunk_nets {}
set pending [list [[$block findBTerm $core_clock_port] getNet] [[$block findBTerm $register_clock_port] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set loads 0
  set outputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set lib_cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
    if {$lib_cell eq "" || (![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter])} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend outputs [$pin getNet]
      }
    }
  }
  if {$loads && [llength $outputs] == $loads} {
    lappend clock_trunk_nets [$net getName]
    lappend pending {*}$outputs
  }
}
puts "Clock trunk nets: [llength $clock_trunk_nets], leaf nets: [llength $clock_leaf_nets],\
  macro clock nets: [llength $macro_clock_nets]"
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# The stage fails on overflow, so detailed routing starts only from a clean global route
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on global-route parasitics, with scan_en's tree seen free as after the clock tree. The constraints are
# read again on these wires, so that the port budgets' reference register is the one that they give.
estimate_parasitics -global_routing
read_sdc $constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $routed_slew_margin
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells $hold_cells]
set_dont_use [get_lib_cells $hold_barred_cells]
set hold_repair_margin $hold_margin
if {[info exists ::env(HOLD_REPAIR_TCL)]} {
  source $::env(HOLD_REPAIR_TCL)
} else {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
}

# Surplus cells go, and the ends that their removal left under the margin, through a lighter load on a shared
# driver, are repaired again
source flow/hold_prune.tcl
if {[remove_surplus_hold_cells $hold_margin] && [worst_slack -min] < $hold_margin} {
  if {[info exists ::env(HOLD_REPAIR_TCL)]} {
    source $::env(HOLD_REPAIR_TCL)
  } else {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
  }
}
unset_dont_use [get_lib_cells $hold_barred_cells]
set_dont_use $repair_dont_use_cells

# Repaired cells are placed and their nets routed again
source flow/spare_reach.tcl
pull_into_spare_reach
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/grt_hold.rpt
report_wire_length -summary -global_route

write_guides $results/grt.guide
write_db $results/grt.odb
