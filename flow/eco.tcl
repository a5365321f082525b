source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl

read_db $results/route.odb
set ::clock_tree_built 1
read_sdc $constraints
set_estimate_rc
foreach {layer resistance} $mesh_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_trunk_layers

set block [ord::get_db_block]

# The constraints pick the port budgets' reference register from the arrivals at the time they are read, so
# they are read again on the extracted wires, as the sign-off reads them
proc extract_both_corners {spef} {
  global constraints
  extract_routed $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  read_sdc $constraints
  set_propagated_clock [all_clocks]
}

proc report_misses {stage} {
  puts [format "%s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), slew misses %d, capacitance misses %d" \
    $stage [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

file copy -force $results/route.odb $results/eco.odb
extract_both_corners $results/eco_before.spef
report_misses "Routed"
set setup_miss [expr {[worst_slack -max] < $eco_setup_goal}]
set hold_miss [expr {[worst_slack -min] < $eco_hold_margin}]
set limit_miss [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
# Cells and nets before the edits, to find what they touch
set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# Each kind of miss gets its own repair on the extracted wires, and nothing else is touched. Delay cells that
# the global route's repair made surplus go first, so that hold repair sees the ends that their removal left
# under the margin.
global_route -start_incremental
source flow/hold_prune.tcl
set surplus [remove_surplus_hold_cells $eco_hold_margin]
if {$surplus} {
  set hold_miss [expr {[worst_slack -min] < $eco_hold_margin}]
  set limit_miss 1
}
if {!$setup_miss && !$hold_miss && !$limit_miss} {
  puts "ECO: nothing to repair"
  return
}
if {$limit_miss} {
  unset_case_analysis [get_ports $scan_enable_port]
  repair_design -slew_margin $routed_slew_margin
  set_case_analysis 0 [get_ports $scan_enable_port]

  # Clock nets, which that repair leaves to the tree: the driver of a pin over its slew limit takes the next larger
  # buffer, unless it is part of the trunk
  set clock_sizes [concat $clock_buffer_cells $clock_trunk_cell]
  with_output_to_variable violators {report_check_types -max_slew -violators}
  foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set size [lsearch $clock_sizes [[$driver getMaster] getName]]
    if {$size >= 0 && $size < [llength $clock_sizes] - 1 && ![$driver isDoNotTouch]} {
      replace_cell [$driver getName] [lindex $clock_sizes [expr {$size + 1}]]
      puts "ECO: [$driver getName] drives [$net getName] as [lindex $clock_sizes [expr {$size + 1}]]"
    } else {
      puts "ECO: no larger buffer for [$driver getName], which drives [$net getName]"
    }
  }
}
if {$setup_miss} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
if {$hold_miss} {
  unset_dont_use [get_lib_cells $hold_cells]
  set_dont_use [get_lib_cells $hold_barred_cells]
  set hold_repair_margin $eco_hold_margin
  if {[info exists ::env(HOLD_REPAIR_TCL)]} {
    source $::env(HOLD_REPAIR_TCL)
  } else {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin
  }
  unset_dont_use [get_lib_cells $hold_barred_cells]
  set_dont_use $repair_dont_use_cells
  unset_case_analysis [get_ports $scan_enable_port]
  repair_design -slew_margin $routed_slew_margin
  set_case_analysis 0 [get_ports $scan_enable_port]
}


# Cells that this round's hold repair made surplus, with the ends that their removal left under the margin
# repaired again
if {[remove_surplus_hold_cells $eco_hold_margin] && [worst_slack -min] < $eco_hold_margin} {
  unset_dont_use [get_lib_cells $hold_cells]
  set_dont_use [get_lib_cells $hold_barred_cells]
  set hold_repair_margin $eco_hold_margin
  if {[info exists ::env(HOLD_REPAIR_TCL)]} {
    source $::env(HOLD_REPAIR_TCL)
  } else {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin
  }
  unset_dont_use [get_lib_cells $hold_barred_cells]
  set_dont_use $repair_dont_use_cells
}

source flow/port_hold.tcl
if {[worst_slack -min] < $eco_hold_margin} {
  unset_dont_use [get_lib_cells $port_hold_cell]
  set port_hold_cells [repair_port_hold $fast_port_pattern $port_hold_cell $eco_hold_margin $port_hold_setup_margin]
  set_dont_use $repair_dont_use_cells
  puts "Port hold cells: $port_hold_cells"
}

# Hold is a limit and the setup margin only a goal, so ends that still miss hold take delay down to a smaller
# setup margin. At 1.000 ns the port layer's input control paths leave 25 to 45 ps between setup at SS and
# hold at FF.
if {[worst_slack -min] < $hold_last_margin} {
  unset_dont_use [get_lib_cells $hold_cells]
  set_dont_use [get_lib_cells $hold_barred_cells]
  set hold_repair_margin $hold_last_margin
  set hold_setup_margin $hold_last_setup_margin
  if {[info exists ::env(HOLD_REPAIR_TCL)]} {
    source $::env(HOLD_REPAIR_TCL)
  } else {
    repair_timing -hold -hold_margin $hold_last_margin -setup_margin $hold_setup_margin
  }
  unset_dont_use [get_lib_cells $hold_barred_cells]
  set_dont_use $repair_dont_use_cells
}

source flow/goal_sizing.tcl
set sizing_target [expr {$eco_setup_goal + $goal_route_margin}]
if {[worst_slack -max] < $sizing_target} {
  unset_dont_use [get_lib_cells [concat SDFH*_ASAP7_75t_SL $hold_cells $goal_port_buffer_cells]]
  foreach round {1 2} {
    puts "Goal sizing, round $round: [goal_sizing $sizing_target $goal_hold_margin $goal_hold_exchange \
      $goal_flop_cell port_layer $fast_port_buffer_cell $goal_port_buffer_cells] cells"
  }

  # Sizing may leave a port layer input path under the hold margin, which is paid back behind the ports. A
  # delay cell gives more hold than most paths lack, and a last round that keeps the margin turns the rest into
  # setup slack.
  if {[worst_slack -min] < $hold_final_margin} {
    unset_dont_use [get_lib_cells $port_hold_cell]
    puts "Port path hold cells: [repair_port_path_hold $fast_port_pattern $port_hold_cell $hold_final_margin \
      $sizing_target $port_hold_cell_cost]"
  }
  puts "Goal sizing, round 3: [goal_sizing $sizing_target $goal_hold_margin 0 $goal_flop_cell port_layer \
    $fast_port_buffer_cell $goal_port_buffer_cells] cells"
  set_dont_use $repair_dont_use_cells
}

# The wires routed anew after these edits move hold by up to 2 ps, so the ends under the final margin take delay
# once more, but only where setup keeps the goal
if {[worst_slack -min] < $hold_final_margin} {
  unset_dont_use [get_lib_cells $hold_cells]
  set_dont_use [get_lib_cells $hold_barred_cells]
  set hold_repair_margin $hold_final_margin
  set hold_setup_margin $eco_setup_goal
  if {[info exists ::env(HOLD_REPAIR_TCL)]} {
    source $::env(HOLD_REPAIR_TCL)
  } else {
    repair_timing -hold -hold_margin $hold_final_margin -setup_margin $hold_setup_margin
  }
  unset_dont_use [get_lib_cells $hold_barred_cells]
  set_dont_use $repair_dont_use_cells
}

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    incr changed
  }
}
source flow/spare_reach.tcl
pull_into_spare_reach
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]} {
    $inst setPlacementStatus [lindex [dict get $places $name] 1]
  }
}
global_connect

# The wires of every net whose pins changed or moved are routed anew
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $places $inst_name] || [lindex [dict get $places $inst_name] 0] ne [$inst getLocation] ||
          [dict get $masters $inst_name] ne [[$inst getMaster] getName]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: $changed new or resized cells, $rerouted nets routed anew"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $signal_bottom_layer \
  -top_routing_layer $signal_top_layer -verbose 1
puts "Router violations: [detailed_route_num_drvs]"
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}
write_db $results/eco.odb

extract_both_corners $results/eco_after.spef
report_misses "After the ECO"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
