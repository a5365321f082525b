source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl

file mkdir $reports
file delete -force $reports/eco_change_slack.txt $reports/eco_timing.txt
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $constraints
source $wire_rc_script
foreach {layer resistance} $mesh_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_trunk_layers

set db [ord::get_db]
set block [ord::get_db_block]

proc report_corners {stage} {
  global reports
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s, %s corner: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  lappend lines [format "%s: slew misses %d, capacitance misses %d" $stage [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  set channel [open $reports/eco_timing.txt a]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}

# Timing pins by name; brackets in the names would otherwise read as patterns
proc timing_pin {inst_name pin} {
  return [get_pins [string map {[ \\[ ] \\] * \\* ? \\?} $inst_name/$pin]]
}

# The worst path of each kind and corner through the given pins, one line each
proc report_through {stage label pins} {
  global reports
  if {![llength $pins]} {
    return
  }
  set channel [open $reports/eco_change_slack.txt a]
  foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1]
      set slack [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
      puts "$stage, $corner corner, worst $kind through the $label: $slack ps"
      puts $channel "$stage | $label | $corner | $kind | $slack"
    }
  }
  close $channel
}

# The constraints pick the port budgets' reference register from the arrivals, so they are read again on the
# extracted wires
proc extract_both_corners {spef} {
  global constraints
  extract_routed $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  read_sdc $constraints
  set_propagated_clock [all_clocks]
}

# Timing of the start on its own parasitics
read_spef -corner slow $::env(ECO_START_SPEF)
read_spef -corner fast $::env(ECO_START_SPEF)
read_sdc $constraints
set_propagated_clock [all_clocks]
report_corners "Start"

# The patch, checked in full before anything changes
source $::env(ECO_PATCH_TCL)
foreach name {eco_new_nets eco_new_cells eco_rewires eco_removed_cells} {
  if {![info exists $name]} {
    error "ECO patch $::env(ECO_PATCH_TCL) sets no $name"
  }
}
set unresolved {}
set removed_names {}
foreach name $eco_removed_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend unresolved "removed cell $name: no such instance"
  }
  dict set removed_names $name 1
}
set new_net_names {}
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    lappend unresolved "new net $name: the design has a net of that name"
  } elseif {[dict exists $new_net_names $name]} {
    lappend unresolved "new net $name: named twice"
  }
  dict set new_net_names $name 1
}
proc net_resolves {name} {
  global block new_net_names
  if {[dict exists $new_net_names $name]} {
    return 1
  }
  set net [$block findNet $name]
  return [expr {$net ne "NULL" && ![$net isSpecial]}]
}
set new_cell_names {}
foreach cell $eco_new_cells {
  lassign $cell name master_name pins
  if {[llength $cell] != 3 || [llength $pins] % 2} {
    lappend unresolved "new cell entry {$cell}: not {name master {pin net ...}}"
    continue
  }
  if {[$block findInst $name] ne "NULL" || [dict exists $new_cell_names $name]} {
    lappend unresolved "new cell $name: the name is taken"
  }
  dict set new_cell_names $name 1
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    lappend unresolved "new cell $name: no master $master_name"
    continue
  }
  foreach {pin net} $pins {
    if {[$master findMTerm $pin] eq "NULL"} {
      lappend unresolved "new cell $name: $master_name has no pin $pin"
    }
    if {![net_resolves $net]} {
      lappend unresolved "new cell $name/$pin: no signal net $net"
    }
  }
}
foreach rewire $eco_rewires {
  lassign $rewire inst_name pin old_net new_net
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    lappend unresolved "rewire of $inst_name/$pin: no such instance"
    continue
  }
  if {[dict exists $removed_names $inst_name]} {
    lappend unresolved "rewire of $inst_name/$pin: the instance is also removed"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    lappend unresolved "rewire of $inst_name/$pin: no such pin"
    continue
  }
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "no net" : [$net getName]}]
  if {$current ne $old_net} {
    lappend unresolved "rewire of $inst_name/$pin: the pin is on $current, not on $old_net"
  }
  if {![net_resolves $new_net]} {
    lappend unresolved "rewire of $inst_name/$pin: no signal net $new_net"
  }
}
if {[llength $unresolved]} {
  error "ECO patch: [llength $unresolved] names do not resolve\n  [join $unresolved "\n  "]"
}
set rewired_pins {}
foreach rewire $eco_rewires {
  lappend rewired_pins [timing_pin [lindex $rewire 0] [lindex $rewire 1]]
}
report_through "Start" "rewired pins" $rewired_pins

# Estimates stand in for the start's parasitics until the patch is routed, since the nets that the patch
# changes would otherwise keep wires that no longer match their pins
estimate_parasitics -placement
puts [format "ECO patch: %d cells removed, %d nets and %d cells added, %d pins rewired" \
  [llength $eco_removed_cells] [llength $eco_new_nets] [llength $eco_new_cells] [llength $eco_rewires]]

# The start's cells, connections and wires, against which every change is counted
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  return [list [$wire length] [$wire count] [$wire getLength]]
}
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
proc snapshot {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}
lassign [snapshot] start_cells start_pins
set start_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_wires [$net getName] [wire_signature $net]
  }
}

# The nets whose pins changed, or whose cells moved or changed size, since a snapshot; their wires go
proc touched_nets {cells pins} {
  global block
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        if {![dict exists $cells $inst_name] ||
            [lrange [dict get $cells $inst_name] 0 2] ne [lrange [cell_state $inst] 0 2]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      lappend touched $net
    }
  }
  return $touched
}
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# The router can stop at a pin without an access point (DRT-1231), also on nets that the ECO never touched. The
# nets that its message names lose their wires too, and the route runs again. The error itself carries only the
# code, so the router's output is taken in and printed after each attempt.
proc route_detailed {name} {
  global block reports signal_bottom_layer signal_top_layer
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {with_output_to_variable output {detailed_route -output_drc $reports/${name}_drc.rpt \
      -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer -verbose 1}} message]
    puts -nonewline $output
    set first [string first DRT-1231 $output]
    if {!$failed} {
      break
    }
    if {$attempt > 3 || $first < 0} {
      error $message
    }
    set nets {}
    foreach word [regexp -all -inline {[^\s,;:'"()<>]+} [string range $output $first end]] {
      set word [string map {\\ {}} [string trimright $word .]]
      set net [$block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
          set net [[$inst findITerm $pin] getNet]
        }
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
    set nets [lsort -unique $nets]
    if {![llength $nets]} {
      error "$message: the router names no net or pin that the design has"
    }
    puts "ECO: routing again after DRT-1231, with the wires of [llength $nets] more nets removed"
    global_route -start_incremental
    destroy_wires $nets
    global_route -end_incremental -congestion_report_file $reports/${name}_congestion.rpt
  }
  set violations [detailed_route_num_drvs]
  puts "Router violations ($name): $violations"
  set ::router_violations $violations
  if {$violations > 0} {
    error "the router left $violations violations, see $reports/${name}_drc.rpt"
  }
}

# Cells of the start stay where they are while the new ones are legalized
proc legalize {movable} {
  global block
  set statuses {}
  foreach inst [$block getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  set failed [catch {detailed_placement} message]
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  if {$failed} {
    error $message
  }
}

global_route -start_incremental

# The fillers leave the rows for the edits; those clear of the new cells come back with their names and places
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}

# Edits as the patch gives them
set emptied {}
foreach name $eco_removed_cells {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend emptied [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}
foreach name $eco_new_nets {
  odb::dbNet_create $block $name
}
foreach cell $eco_new_cells {
  lassign $cell name master_name pins
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [$block findNet $net]
  }
}
foreach rewire $eco_rewires {
  lassign $rewire inst_name pin old_net new_net
  set iterm [[$block findInst $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect [$block findNet $new_net]
  lappend emptied $old_net
}
set nets_removed 0
foreach name [lsort -unique $emptied] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
global_connect
puts "ECO: $nets_removed nets left without pins removed"

# Each new cell starts at the mean of its drivers and of its loads' centroid, among the placed pins; new cells
# take part at the places of the round before, until the places settle
set new_cells {}
foreach cell $eco_new_cells {
  dict set new_cells [lindex $cell 0] 1
}
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Per new cell and net, the other side of it: the driver of an input, the loads of an output
set sides {}
foreach name [dict keys $new_cells] {
  set inst [$block findInst $name]
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set fixed {}
    set moving {}
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {$other_name eq $name || [$iterm isOutputSignal] == [$other isOutputSignal]} {
        continue
      }
      if {[dict exists $new_cells $other_name]} {
        lappend moving $other_name
      } else {
        lappend fixed [pin_point $other]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $fixed] || [llength $moving]} {
      lappend others [list $fixed $moving]
    }
  }
  dict set sides $name $others
}
set places {}
for {set round 0} {$round < 30} {incr round} {
  set next {}
  foreach name [dict keys $new_cells] {
    set points {}
    foreach side [dict get $sides $name] {
      lassign $side fixed moving
      set side_points $fixed
      foreach other $moving {
        if {[dict exists $places $other]} {
          lappend side_points [dict get $places $other]
        }
      }
      if {[llength $side_points]} {
        lappend points [mean $side_points]
      }
    }
    if {[llength $points]} {
      dict set next $name [mean $points]
    }
  }
  set places $next
}
set core [$block getCoreArea]
set unplaced {}
foreach name [dict keys $new_cells] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {![dict exists $places $name]} {
    lappend unplaced $name
    continue
  }
  lassign [dict get $places $name] x y
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2.0)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2.0)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
if {[llength $unplaced]} {
  error "ECO: [llength $unplaced] new cells have no placed pin on any net, such as [lrange $unplaced 0 4]"
}
legalize $new_cells
set displacement 0.0
foreach name [dict keys $new_cells] {
  set box [[$block findInst $name] getBBox]
  lassign [dict get $places $name] x y
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
  set displacement [expr {max($displacement, $distance)}]
}
puts [format "ECO: new cells legalized, at most %.2f um from their places" \
  [expr {$displacement / [$block getDbUnitsPerMicron]}]]

# Routing of the nets whose pins changed
set changed_nets [touched_nets $start_cells $start_pins]
set rerouted [destroy_wires $changed_nets]
puts "ECO: [llength $changed_nets] nets changed, $rerouted of them with wires removed"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
route_detailed eco_route

# Repair on the extracted wires. Every cell and net outside the change is held, so that only new cells are
# sized and only changed nets are buffered.
extract_both_corners $results/eco_routed.spef
report_corners "Routed patch"
proc output_pins {names} {
  global block
  set pins {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [timing_pin $name [[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}
report_through "Routed patch" "rewired pins" $rewired_pins
report_through "Routed patch" "new cells" [output_pins [dict keys $new_cells]]

lassign [snapshot] routed_cells routed_pins
set changed_names {}
foreach net $changed_nets {
  dict set changed_names [$net getName] 1
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed_names [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

global_route -start_incremental
repair_design -slew_margin $routed_slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_cell_moves -skip_placing_again
unset_dont_use [get_lib_cells $hold_cells]
set hold_repair_margin $eco_hold_margin
if {[info exists ::env(HOLD_REPAIR_TCL)]} {
  source $::env(HOLD_REPAIR_TCL)
} else {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin -hold_missed_only
}
set_dont_use $repair_dont_use_cells
repair_design -slew_margin $routed_slew_margin

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Repair cells: each must sit on nets of the change or on nets that the repair made
set repair_cells {}
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name]} {
    continue
  }
  dict set repair_cells $name 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [dict exists $routed_pins [$net getName]] &&
        ![dict exists $changed_names [$net getName]]} {
      lappend strays "$name on [$net getName]"
    }
  }
}
if {[llength $strays]} {
  error "ECO: repair cells outside the change: [join [lrange $strays 0 9] {, }]"
}
set resized {}
foreach name [dict keys $routed_cells] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [dict exists $start_cells $name] &&
      [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
if {[llength $resized]} {
  error "ECO: repair changed cells of the start: [lrange $resized 0 9]"
}

# Repair cells and resized new cells move; the rest stays
set movable $repair_cells
foreach name [dict keys $new_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[lindex [dict get $routed_cells $name] 0] ne [[$inst getMaster] getName]} {
    dict set movable $name 1
  }
}
puts [format "ECO: repair added %d cells and resized %d new ones" [dict size $repair_cells] \
  [expr {[dict size $movable] - [dict size $repair_cells]}]]
if {[dict size $movable]} {
  legalize $movable
}
set repaired_nets [touched_nets $routed_cells $routed_pins]
puts "ECO: [llength $repaired_nets] nets changed by the repair, [destroy_wires $repaired_nets] with wires removed"
global_route -end_incremental -congestion_report_file $reports/eco_repair_congestion.rpt
if {[llength $repaired_nets]} {
  route_detailed eco_repair_route
}

# Fillers back where no new cell stands, then the gaps filled
set new_boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set fillers_removed 0
foreach filler $fillers {
  lassign $filler name master_name x y orient status
  set master [$db findMaster $master_name]
  set overlaps 0
  set x_max [expr {$x + [$master getWidth]}]
  if {[dict exists $new_boxes $y]} {
    foreach box [dict get $new_boxes $y] {
      lassign $box box_x_min box_x_max
      if {$box_x_min < $x_max && $x < $box_x_max} {
        set overlaps 1
        break
      }
    }
  }
  if {$overlaps} {
    incr fillers_removed
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
set filled_before [llength [$block getInsts]]
filler_placement -prefix ECO_FILLER_ $filler_cells
set fillers_added [expr {[llength [$block getInsts]] - $filled_before}]
global_connect
puts "ECO: $fillers_removed fillers gave way to new cells, $fillers_added placed in the gaps"

# Checks of the layout
check_placement -verbose -report_file_name $reports/eco_placement.rpt
set routed [design_is_routed -verbose]
if {!$routed} {
  error "the design has unrouted nets"
}
drt::check_drc -output_file $reports/eco_drc.rpt
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

# Counts against the start, as the frozen check takes them
set cells_added 0
set cells_moved 0
set cells_resized 0
set final_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set final_names $name 1
  if {![dict exists $start_cells $name]} {
    incr cells_added
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr cells_resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr cells_moved
  }
}
set cells_removed 0
foreach name [dict keys $start_cells] {
  if {![dict exists $final_names $name]} {
    incr cells_removed
  }
}
set nets_rerouted 0
set neighbours 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_signature $net]} {
    incr nets_rerouted
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net] &&
        ![dict exists $changed_names $name]} {
      incr neighbours
    }
  }
}
set channel [open $reports/eco_counts.txt w]
foreach {figure value} [list router_violations $::router_violations design_is_routed $routed \
    cells_added $cells_added cells_removed $cells_removed cells_moved $cells_moved cells_resized $cells_resized \
    nets_rerouted $nets_rerouted nets_removed $nets_removed patch_cells_added [llength $eco_new_cells] \
    patch_cells_removed [llength $eco_removed_cells] repair_cells_added [dict size $repair_cells] \
    fillers_removed $fillers_removed fillers_added $fillers_added nets_changed [llength $changed_nets] \
    neighbours_rerouted $neighbours] {
  puts $channel "$figure $value"
  puts "ECO count: $figure $value"
}
close $channel
if {$cells_moved > 0 || $cells_resized > 0} {
  error "ECO: $cells_moved cells of the start moved and $cells_resized changed size"
}

# Database, layout and netlist without fill and taps; extraction comes after, since it drops the router's patches
write_db $results/final.odb
write_def $results/final.def
set physical_cells {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $results/final.v

# Abstract for the chip, with obstructions on the signal layers only, as the release's abstract has them
write_abstract_lef -bloat_occupied_layers $results/final.lef
set tech [$db getTech]
set signal_layers {}
for {set level 1} {$level <= [[$tech findLayer $signal_top_layer] getRoutingLevel]} {incr level} {
  lappend signal_layers [[$tech findRoutingLayer $level] getName]
}
set channel [open $results/final.lef]
set lines [split [read -nonewline $channel] "\n"]
close $channel
set abstract {}
set in_obstruction 0
set kept 1
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
    set in_obstruction 0
    set kept 1
  } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
    set kept [expr {[lindex $words 1] in $signal_layers}]
  }
  if {$kept} {
    lappend abstract $line
  }
  if {[lindex $words 0] eq "CLASS" && [lindex $words 1] eq "BLOCK" && [lsearch -regexp $lines {^\s*ORIGIN\M}] < 0} {
    lappend abstract "  ORIGIN 0 0 ;"
  }
}
source flow/abstract_straps.tcl
set channel [open $results/final.lef w]
puts $channel [join $abstract "\n"]
close $channel

# What the layout stream needs
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set channel [open $results/final.stream.json w]
puts $channel "{"
puts $channel "  \"top\": \"$design\","
puts $channel "  \"tech\": \"$layout_tech\","
puts $channel "  \"lefs\": \[\"[join $lefs {", "}]\"\],"
puts $channel "  \"gds\": \[\"[join $cell_gds {", "}]\"\],"
puts $channel "  \"without_layout\": \"$cells_without_layout\""
puts $channel "}"
close $channel

# Timing at both corners on the extracted wires
extract_both_corners $results/final.spef
report_corners "After the ECO"
set change_names {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]] || [dict exists $repair_cells [$inst getName]]} {
    lappend change_names [$inst getName]
  }
}
set change_pins [output_pins $change_names]
report_through "After the ECO" "rewired pins" $rewired_pins
report_through "After the ECO" "new cells" $change_pins
foreach corner {slow fast} {
  report_checks -through $change_pins -path_delay max -corner $corner -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $reports/eco_setup_$corner.rpt
  report_checks -through $change_pins -path_delay min -corner $corner -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $reports/eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/final_hold.rpt

# Constraints as timed, and the timing views' copy without the inputs' driving cells
write_sdc $results/final.sdc
set channel [open $results/final.sdc]
set lines [split [read $channel] "\n"]
close $channel
set channel [open $results/views.sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $channel
