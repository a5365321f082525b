source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl

read_db $results/place.odb
read_sdc $constraints
source $wire_rc_script
foreach {layer resistance} $mesh_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_trunk_layers

set block [ord::get_db_block]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A port that meets logic directly gets a buffer of its own, clocks aside. Repair would take out a buffer put in
# by hand, so these are dont_touch.
proc buffers_only {cells} {
  foreach cell $cells {
    set lib_cell [lindex [get_lib_cells [[$cell getMaster] getName]] 0]
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
      return 0
    }
  }
  return 1
}

set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} ||
      [$bterm getName] in [list $core_clock_port $register_clock_port]} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [$iterm getInst]
  }
  if {[llength $cells] && ![buffers_only $cells]} {
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer \
      -net_name port_net]
    set_dont_touch $buffer
    incr port_buffers
  }
}
puts "Port buffers: $port_buffers"

set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc add_buffer {name master x y input_net output_name} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block $output_name]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $output_net
}

# A point in a channel's blockage moves along the channel to the band
proc beside_blockages {x y} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {$x > [microns [$box xMin]] && $x < [microns [$box xMax]] &&
        $y > [microns [$box yMin]] && $y < [microns [$box yMax]]} {
      if {[$box yMin] == [[[ord::get_db_block] getCoreArea] yMin]} {
        set y [expr {[microns [$box yMax]] + 1.0}]
      } else {
        set y [expr {[microns [$box yMin]] - 1.0}]
      }
    }
  }
  return [list $x $y]
}

# Each macro's clock comes from its own clock gate. The gate stands beside the clock pin, half a channel out,
# and a buffer of its own beside it drives the pin, whose load is as large as a full leaf cluster's. The north
# macros' pins lie up to 50 um along a blocked channel, so these nets get the trunk's spacing rule. The tree
# builder then balances each gate's clock pin with the registers around it.
set dbu [$block getDefUnits]
set clock_net [[$block findBTerm $core_clock_port] getNet]
set macro_clock_pins {}
set macro_gates {}
set index 0
foreach inst $macros {
  set pin [$inst findITerm $macro_clock_pin]
  set gated_net [$pin getNet]
  set gate [[$gated_net getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm CLK] getNet] ne $clock_net} {
    error "[$inst getName]/$macro_clock_pin is not on a clock gate of $core_clock_port"
  }
  lappend macro_clock_pins $pin
  lappend macro_gates [$gate getName]
  lassign [pin_centre $pin] x y
  set outward [expr {$x < [microns [[$inst getBBox] xMin]] + 1.0 ? -1.0 : 1.0}]
  lassign [beside_blockages [expr {$x + $outward * $macro_channel / 2.0}] $y] gate_x gate_y
  $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
  $gate setPlacementStatus PLACED
  $pin disconnect
  $pin connect [add_buffer clk_macro_${index}_buffer $macro_clock_buffer_cell $gate_x $gate_y $gated_net \
    clk_macro_$index]
  incr index
}

# Sinks of the clock: registers, and the clock gates apart
set sinks {}
set gates {}
foreach iterm [$clock_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates $iterm
  } else {
    lappend sinks [list $iterm {*}[pin_centre $iterm]]
  }
}

# Splits sinks into groups of equal count, halving across the wider side each time
proc split_sinks {sinks groups} {
  if {$groups == 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set first_groups [expr {$groups / 2}]
  set first_count [expr {round(double([llength $sinks]) * $first_groups / $groups)}]
  return [concat [split_sinks [lrange $sorted 0 $first_count-1] $first_groups] \
    [split_sinks [lrange $sorted $first_count end] [expr {$groups - $first_groups}]]]
}

# The sink nearest the middle of a group, a legal place for a buffer
proc group_centre {sinks} {
  set count [llength $sinks]
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / $count}]
  set best {}
  foreach sink $sinks {
    set distance [expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list [lindex $sink 1] [lindex $sink 2] $distance]
    }
  }
  return [lrange $best 0 1]
}

# Trunk: root under the clock pin, spine at the registers' middle, a buffer for each region of equal register
# count, and a tap at the middle of each group of equal count within a region. Equal groups get subtrees of one
# depth from the tree builder, so it needs few stages of its own to balance them.
lassign [pin_centre [lindex [[$block findBTerm $core_clock_port] getBPins] 0]] port_x port_y
set root_net [add_buffer clk_root_buffer $clock_trunk_cell $port_x [expr {$port_y - 2.0}] $clock_net clk_root]
lassign [group_centre $sinks] spine_x spine_y
set spine_net [add_buffer clk_spine_buffer $clock_trunk_cell $spine_x $spine_y $root_net clk_spine]

set tap_sinks {}
set taps {}
set region_index 0
set tap_index 0
foreach region [split_sinks $sinks $clock_regions] {
  lassign [group_centre $region] region_x region_y
  set region_net [add_buffer clk_region_${region_index}_buffer $clock_trunk_cell $region_x $region_y $spine_net \
    clk_region_$region_index]
  foreach group [split_sinks $region $clock_region_taps] {
    lassign [group_centre $group] tap_x tap_y
    set tap_net [add_buffer clk_tap_${tap_index}_buffer $clock_tap_cell $tap_x $tap_y $region_net clk_tap_$tap_index]
    lappend taps [list $tap_net $tap_x $tap_y]
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    dict set tap_sinks [$tap_net getName] [llength $group]
    incr tap_index
  }
  incr region_index
}

# A register gate moves to its registers' middle and hangs on the spine, since the gate and the tree behind it
# take the place of a region and its taps. Gates whose registers spread over more than half the core width
# get deeper trees, five or six levels against two or three, and hang on the root. A macro gate, whose branch
# is the gate and one buffer, hangs on the nearest tap and is balanced within the tap's tree. On the nearest
# region instead, the net to the gate of the sense bank in the west corner read 82 ps.
foreach iterm $gates {
  set gate [$iterm getInst]
  $iterm disconnect
  if {[$gate getName] in $macro_gates} {
    lassign [pin_centre $iterm] x y
    set best {}
    foreach tap $taps {
      lassign $tap net tap_x tap_y
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    $iterm connect [lindex $best 0]
    continue
  }
  set gate_sinks {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$load isOutputSignal]} {
      lappend gate_sinks [list $load {*}[pin_centre $load]]
    }
  }
  lassign [group_centre $gate_sinks] gate_x gate_y
  $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
  set xs [lsort -real [lmap sink $gate_sinks {lindex $sink 1}]]
  if {[lindex $xs end] - [lindex $xs 0] > $core_width / 2.0} {
    $iterm connect $root_net
  } else {
    $iterm connect $spine_net
  }
}

dict for {tap count} $tap_sinks {
  puts [format "Clock tap %-18s %5d sinks" $tap $count]
}

global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_*_buffer [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Trunk nets at double spacing; the kit's width tables leave no room for wider clock wires
create_ndr -name $clock_rule -width *1 -spacing *2
foreach net [$block getNets] {
  if {[regexp {^clk_(root|spine|region_|tap_|macro_)} [$net getName]]} {
    assign_ndr -ndr $clock_rule -net [$net getName]
  }
}

# The tree builder balances everything below the trunk, the clock gates' branches and reg_clk included. It keeps
# the trunk's cells, which are dont_touch, but puts stages of its own on the trunk's nets to balance the taps.
# Its nets aim 20 ps under the clock slew limit, which routed wires take up. A wire of the tree may run 120 um:
# at 60 um the builder put two to four repeaters on the trunk's own nets (76 um from root to spine, up to
# 96 um to the regions), which set the depth of the whole tree.
configure_cts_characterization -max_slew $clock_tree_slew
clock_tree_synthesis -buf_list $clock_buffer_cells -distance_between_buffers $clock_buffer_distance

# The builder delays some macro branches by a buffer of its own between the macro's buffer and the pin, to
# balance the macro with the registers of its tap. Those buffers go. A macro's input pins have a hold time of
# 50 ps, so a macro clocked with its registers needs a delay cell on most of them, while its inputs keep over
# 100 ps of setup slack at SS. Without them nine macros came 18 to 26 ps earlier at SS and the delay cells on
# macro pins fell from 1,000 to 550 (run 21, step 7).
set removed 0
foreach pin $macro_clock_pins {
  set driver [[[$pin getNet] getFirstOutput] getInst]
  set delay_buffers {}
  while {![string match clk_macro_*_buffer [$driver getName]]} {
    lappend delay_buffers $driver
    set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  }
  if {![llength $delay_buffers]} {
    continue
  }
  puts "Clock of [[$pin getInst] getName]: delay buffers taken out: [llength $delay_buffers]"
  $pin disconnect
  $pin connect [[$driver findITerm Y] getNet]
  foreach buffer $delay_buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "Macro clock delay buffers removed: $removed"

source flow/scan_reorder.tcl

# The tree builder moves clock gates towards their registers, up to 90 um from the scan enable leaf that each
# gate's test enable joined at placement, so each test enable moves to the nearest leaf of that tree. The
# tree's nets are dont_touch, and stay so.
set scan_enable_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_0_*_buffer [$inst getName]]} {
    lappend scan_enable_leaves $inst
  }
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq "NULL" || ![string match scan_enable_0_* [$net getName]]} {
    continue
  }
  lassign [pin_centre $enable] x y
  set best {}
  foreach leaf $scan_enable_leaves {
    lassign [pin_centre [$leaf findITerm Y]] leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf $distance]
    }
  }
  set leaf_net [[[lindex $best 0] findITerm Y] getNet]
  unset_dont_touch [get_nets [list [$net getName] [$leaf_net getName]]]
  $enable disconnect
  $enable connect $leaf_net
  set_dont_touch [get_nets [list [$net getName] [$leaf_net getName]]]
  puts [format "Test enable of %s from %s, %.1f um away" [$inst getName] [[lindex $best 0] getName] [lindex $best 1]]
}

global_connect
detailed_placement

# Port budgets follow the tree once it is built. The constraints pick the budgets' reference register from the
# arrivals at the time they are read, so they are read on the estimated wires.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $constraints
set_propagated_clock [all_clocks]
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_tree_electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair after the tree, with SLVT allowed
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $repair_dont_use_cells

# scan_en is constant in both modes, which hides the logic that it feeds from repair, so repair sees it free.
# Its own buffer tree is planned and held at placement.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold waits for global route. Repaired here on placement's wire estimates as well, it took 360 more delay
# cells for the same hold slack at sign-off (run 21).
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_skew -setup
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/cts_hold.rpt

write_db $results/cts.odb
