source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl

read_db $results/place.odb
read_sdc $constraints
set_estimate_rc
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

# SLVT stays barred from repair until after the tree, but for the port layer's own buffers
unset_dont_use [get_lib_cells $fast_port_buffer_cell]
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
    set cell [expr {[string match $fast_port_pattern [$bterm getName]] ? $fast_port_buffer_cell : $port_buffer_cell}]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr port_buffers
  }
}
set_dont_use [get_lib_cells $fast_port_buffer_cell]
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
unset_dont_use [get_lib_cells $clock_buffer_cells]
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

# Registers behind the input pins are clocked early. A port's budget counts from the mean arrival without the
# derate on the outside register's clock path, while the register's own capture takes the late derate, so at FF
# these registers missed hold by 20 to 45 ps before repair and took about 600 delay cells (run 28). The clock
# check allows a port register 5% of the period (50.0 ps) from the mean. Only registers whose worst hold path
# starts at a port and whose input keeps the setup slack for the move are taken, and the scan order below
# follows their new clocks.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $constraints
set_propagated_clock [all_clocks]

proc driver_inst {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Register clock pins below a clock net, through the tree's buffers
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } elseif {![is_gate $inst] && ![[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set port_inputs {}
foreach port [all_inputs] {
  if {![regexp $early_port_exclusions [get_full_name $port]]} {
    lappend port_inputs $port
  }
}
set early_pins {}
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {![string is double -strict $hold] || $hold >= $hold_margin || ![string is double -strict $setup] ||
      $setup < $early_port_setup_slack} {
    continue
  }
  set start [get_full_name [get_property [find_timing_paths -to $pin -path_delay min] startpoint]]
  if {![llength [get_ports -quiet $start]]} {
    continue
  }
  set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    dict set early_pins $clock_pin 1
  }
}

# Clock nets free of gates, by their driver's place and SS arrival: the places to hang an early branch from.
# The trunk's own nets are left out, since a load other than a buffer would take them off M6 and M7, and a gate
# hung on a region net broke that net's slew limit.
proc ungated {net} {
  global core_clock_port
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq $core_clock_port}]
    }
    set inst [driver_inst $net]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}
set clock_sources {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [concat $clock_buffer_cells $clock_trunk_cell]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$inst isDoNotTouch] || ![ungated $output]} {
    continue
  }
  lassign [pin_centre [$inst findITerm Y]] x y
  lappend clock_sources [list $output $x $y [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
}
set arrivals [lmap pin [all_registers -clock_pins -clock [get_clocks $core_clock_port]] {
  get_property $pin arrival_max_rise
}]
set clock_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "Clock sources free of gates: %d, mean register arrival at SS %.1f ps" [llength $clock_sources] $clock_mean]

# Mean SS arrival at a list of clock pins
proc sink_mean {sinks} {
  set arrivals [lmap sink $sinks {
    get_property [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] arrival_max_rise
  }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The clock net within reach of a point whose SS arrival is nearest the one wanted, within a tolerance. A
# nearer net is preferred by early_distance_cost ps for each um, since a long branch adds delay and slew.
proc early_source {x y wanted} {
  global clock_sources early_search_radius early_tolerance early_distance_cost
  set best {}
  foreach source $clock_sources {
    lassign $source net source_x source_y arrival
    set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
    if {$distance > $early_search_radius || abs($arrival - $wanted) > $early_tolerance} {
      continue
    }
    set cost [expr {abs($wanted - $arrival) + $early_distance_cost * $distance}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $net $cost]
    }
  }
  return [lindex $best 0]
}

# A clock gate whose registers nearly all qualify moves as a whole, since a twin of its buffers would load the
# gate's weak output. Its clock pin joins the ungated clock net within reach whose arrival brings the registers
# early_port_offset before the mean at SS.
set early_gates 0
set early_registers 0
set gates_seen {}
foreach clock_pin [dict keys $early_pins] {
  set inst [driver_inst [$clock_pin getNet]]
  while {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    set inst [driver_inst [[$inst findITerm A] getNet]]
  }
  if {$inst eq "NULL" || ![is_gate $inst] || [dict exists $gates_seen [$inst getName]]} {
    continue
  }
  dict set gates_seen [$inst getName] 1
  set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
  set qualified [llength [lmap sink $sinks {expr {[dict exists $early_pins $sink] ? 1 : [continue]}}]]
  if {$qualified < $early_gate_share * [llength $sinks]} {
    continue
  }

  # Every register behind the gate moves, qualified or not, and so does the gate's own enable check, so each
  # must keep the setup slack for the move
  set setup [get_property [get_pins [$inst getName]/ENA] slack_max]
  foreach sink $sinks {
    set data [get_pins -quiet [[$sink getInst] getName]/D]
    if {[llength $data]} {
      set slack [get_property $data slack_max]
      if {[string is double -strict $slack] && (![string is double -strict $setup] || $slack < $setup)} {
        set setup $slack
      }
    }
  }
  if {[string is double -strict $setup] && $setup < $early_port_setup_slack} {
    puts [format "Clock gate %s stays: %.1f ps of setup slack behind it" [$inst getName] $setup]
    continue
  }
  set sink_arrival [sink_mean $sinks]
  set gate_clock [$inst findITerm CLK]
  set gate_arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  set wanted [expr {$gate_arrival - ($sink_arrival - ($clock_mean - $early_port_offset))}]
  set source [eval early_source [pin_centre $gate_clock] $wanted]
  if {$source eq "" || $source eq [$gate_clock getNet]} {
    puts [format "Clock gate %s stays: no clock net within reach at %.1f ps at SS" [$inst getName] $wanted]
    continue
  }
  $gate_clock disconnect
  $gate_clock connect $source

  # The branch to the new net adds its own delay, so the registers' arrival is read again and the choice made
  # once more for what is still missing, as long as the registers stay early_port_limit from the mean
  estimate_parasitics -placement
  set missing [expr {[sink_mean $sinks] - ($clock_mean - $early_port_offset)}]
  set second [eval early_source [pin_centre $gate_clock] [expr {$wanted - $missing}]]
  if {$missing > $early_tolerance / 2.0 && $second ne "" && $second ne $source} {
    $gate_clock disconnect
    $gate_clock connect $second
    estimate_parasitics -placement
    if {$clock_mean - [sink_mean $sinks] > $early_port_limit} {
      $gate_clock disconnect
      $gate_clock connect $source
      estimate_parasitics -placement
    }
  }
  foreach sink $sinks {
    dict unset early_pins $sink
  }
  incr early_gates
  incr early_registers [llength $sinks]
  puts [format "Clock gate %s to %s: %d of %d registers behind ports, %.1f ps ahead of the mean at SS, %.1f before" \
    [$inst getName] [[$gate_clock getNet] getName] $qualified [llength $sinks] [expr {$clock_mean - [sink_mean $sinks]}] \
    [expr {$clock_mean - $sink_arrival}]]
}

# Other such registers take a twin of their leaf buffer, driven from the net above the leaf's own driver, where
# a buffer drives that net
set early_leaves {}
foreach clock_pin [dict keys $early_pins] {
  set leaf [driver_inst [$clock_pin getNet]]
  if {$leaf eq "NULL" || [[$leaf getMaster] getName] ni $clock_buffer_cells || [$leaf isDoNotTouch]} {
    continue
  }
  set above [driver_inst [[$leaf findITerm A] getNet]]
  if {$above eq "NULL" || ![string match BUF* [[$above getMaster] getName]]} {
    continue
  }
  set feeder [driver_inst [[$above findITerm A] getNet]]
  if {$feeder eq "NULL" || ![string match BUF* [[$feeder getMaster] getName]]} {
    continue
  }
  dict lappend early_leaves [$leaf getName] $clock_pin
}
set early_index 0
dict for {leaf_name clock_pins} $early_leaves {
  set leaf [$block findInst $leaf_name]
  set above [driver_inst [[$leaf findITerm A] getNet]]
  set xs [lmap iterm $clock_pins {lindex [pin_centre $iterm] 0}]
  set ys [lmap iterm $clock_pins {lindex [pin_centre $iterm] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set early_net [add_buffer clk_early_${early_index}_buffer [[$leaf getMaster] getName] $x $y \
    [[$above findITerm A] getNet] clk_early_$early_index]
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $early_net
  }
  incr early_registers [llength $clock_pins]
  incr early_index
}
puts "Port registers clocked early: $early_registers, behind $early_gates clock gates and $early_index leaf twins"

# The port layer's registers stand in their region by the east edge, on a branch of the tree whose arrival
# there differs from the mean's by up to 20 ps at SS, while their budgets count from the mean. The ungated
# ones, the counts, valid flops and read selects, see a pin's ready or valid and launch outputs, and an early
# clock costs the inputs what it gives the outputs. Each leaf of them that is more than half the tolerance
# off gets a twin on the clock net within reach whose arrival brings it to port_layer_offset before the mean.
# Gated registers keep their gate's clock.
set port_group [$block findGroup port_layer]
set port_leaves {}
if {$port_group ne "NULL"} {
  foreach inst [$port_group getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![ungated [$clock_pin getNet]]} {
      continue
    }
    set leaf [driver_inst [$clock_pin getNet]]
    if {$leaf eq "NULL" || [[$leaf getMaster] getName] ni $clock_buffer_cells || [$leaf isDoNotTouch]} {
      continue
    }
    dict lappend port_leaves [$leaf getName] $clock_pin
  }
}
set port_twins 0
dict for {leaf_name clock_pins} $port_leaves {
  set leaf [$block findInst $leaf_name]
  set arrival [sink_mean $clock_pins]
  set target [expr {$clock_mean - $port_layer_offset}]
  if {abs($arrival - $target) <= $early_tolerance / 2.0} {
    continue
  }
  set xs [lmap iterm $clock_pins {lindex [pin_centre $iterm] 0}]
  set ys [lmap iterm $clock_pins {lindex [pin_centre $iterm] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set leaf_input [get_property [get_pins $leaf_name/A] arrival_max_rise]
  set source [early_source $x $y [expr {$leaf_input - ($arrival - $target)}]]
  if {$source eq "" || $source eq [[$leaf findITerm A] getNet]} {
    puts [format "Port leaf %s stays: %d registers %.1f ps from the mean at SS, no clock net within reach" \
      $leaf_name [llength $clock_pins] [expr {$arrival - $clock_mean}]]
    continue
  }
  set twin_name clk_port_${port_twins}_buffer
  set port_net [add_buffer $twin_name [[$leaf getMaster] getName] $x $y $source clk_port_$port_twins]
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $port_net
  }
  estimate_parasitics -placement

  # A twin that leaves its registers no nearer the mean is taken out again
  if {abs([sink_mean $clock_pins] - $target) >= abs($arrival - $target)} {
    set leaf_net [[$leaf findITerm Y] getNet]
    foreach iterm $clock_pins {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    set twin [$block findInst $twin_name]
    [$twin findITerm A] disconnect
    odb::dbInst_destroy $twin
    odb::dbNet_destroy $port_net
    estimate_parasitics -placement
    puts [format "Port leaf %s stays: %d registers %.1f ps from the mean at SS, no nearer on %s" $leaf_name \
      [llength $clock_pins] [expr {$arrival - $clock_mean}] [$source getName]]
    continue
  }
  puts [format "Port leaf %s: %d registers to %s, %.1f ps from the mean at SS, %.1f before" $leaf_name \
    [llength $clock_pins] [$source getName] [expr {[sink_mean $clock_pins] - $clock_mean}] [expr {$arrival - $clock_mean}]]
  incr port_twins
}
puts "Port-layer leaf twins: $port_twins"

# Macros are clocked early for their input hold time of 50 ps. Clocked with its registers, a macro needs a
# delay cell on most of its inputs, which keep over 100 ps of setup slack at SS. Each macro's clock gate joins
# the ungated clock net within reach whose arrival brings the macro's worst input to the hold margin, at twice
# the FF shift at SS and at most macro_early_limit. The gate stays beside the macro, and a move that does not
# raise the macro's worst input hold slack by macro_early_gain is undone, since a branch that parts from the
# writing registers higher up the tree loses some of the gain to the derates.
proc macro_gate {pin} {
  set buffer [driver_inst [$pin getNet]]
  return [driver_inst [[$buffer findITerm A] getNet]]
}
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc worst_input_hold {pin} {
  set worst {}
  foreach iterm [[$pin getInst] getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $pin} {
      continue
    }
    set slack [get_property [sta_pin $iterm] slack_min]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
set macro_moves {}
foreach pin $macro_clock_pins {
  set worst [worst_input_hold $pin]
  if {$worst eq "" || $worst >= $hold_margin} {
    continue
  }
  set shift [expr {min(2.0 * ($hold_margin - $worst), $macro_early_limit)}]
  set gate_clock [[macro_gate $pin] findITerm CLK]
  set wanted [expr {[get_property [sta_pin $gate_clock] arrival_max_rise] - $shift}]
  set source [eval early_source [pin_centre $gate_clock] $wanted]
  if {$source eq "" || $source eq [$gate_clock getNet]} {
    puts [format "Clock of %s stays: worst input hold %.1f ps, no clock net within reach at %.1f ps at SS" \
      [[$pin getInst] getName] $worst $wanted]
    continue
  }
  dict set macro_moves $pin [list [$gate_clock getNet] [get_property [sta_pin $pin] arrival_min_rise] $worst $wanted]
  $gate_clock disconnect
  $gate_clock connect $source
}
estimate_parasitics -placement
set undone 0
dict for {pin move} $macro_moves {
  lassign $move old_net before worst wanted
  set after [get_property [sta_pin $pin] arrival_min_rise]
  set worst_after [worst_input_hold $pin]
  set gate_clock [[macro_gate $pin] findITerm CLK]
  puts [format "Clock of %s: gate on %s for %.1f ps at SS, at FF %.1f ps before and %.1f after, worst input hold %.1f ps before and %.1f after" \
    [[$pin getInst] getName] [[$gate_clock getNet] getName] $wanted $before $after $worst $worst_after]
  if {$worst_after < $worst + $macro_early_gain} {
    $gate_clock disconnect
    $gate_clock connect $old_net
    incr undone
  }
}
if {$undone} {
  estimate_parasitics -placement
}
puts "Macro clock gates moved: [expr {[dict size $macro_moves] - $undone}] of [llength $macro_clock_pins]"

# A spare flop whose leaf lost every other register to the early branches above joins the nearest ungated leaf
# that still clocks registers, and its own leaf buffer goes. Alone on a leaf it counts as off the clock, as two
# did in run 37.
proc clock_pin_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![is_gate [$iterm getInst]]} {
      incr count
    }
  }
  return $count
}
set register_leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffer_cells} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [clock_pin_count $net] > 1 && [ungated $net]} {
    lappend register_leaves [list $net {*}[pin_centre [$inst findITerm Y]]]
  }
}
# The spares are listed first, since the loop destroys leaf buffers
set spare_flops {}
foreach inst [$block getInsts] {
  if {[is_spare $inst] && ![is_gate $inst] && [$inst findITerm CLK] ne "NULL"} {
    lappend spare_flops $inst
  }
}
set lonely_spares 0
foreach inst $spare_flops {
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} {
    continue
  }
  set old_net [$clock_pin getNet]
  if {[clock_pin_count $old_net] > 1} {
    continue
  }
  set old_name [$old_net getName]
  lassign [pin_centre $clock_pin] x y
  set best {}
  foreach leaf $register_leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$net ne $old_net && ($best eq "" || $distance < [lindex $best 1])} {
      set best [list $net $distance]
    }
  }
  $clock_pin disconnect
  $clock_pin connect [lindex $best 0]
  set leaf [driver_inst $old_net]
  if {$leaf ne "NULL" && [[$leaf getMaster] getName] in $clock_buffer_cells && [llength [$old_net getITerms]] == 1} {
    [$leaf findITerm A] disconnect
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $old_net
  }
  puts [format "Spare %s alone on %s: to %s, %.1f um away" [$inst getName] $old_name \
    [[lindex $best 0] getName] [lindex $best 1]]
  incr lonely_spares
}
puts "Spare flops moved off a leaf of their own: $lonely_spares"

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
source flow/spare_reach.tcl
pull_into_spare_reach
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
