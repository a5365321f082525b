# Holds the floorplan, the placed design and the flow's settings to the floorplan and scan targets

set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
source $settings
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$results/floorplan.def"}]
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$results/place.def"}]

set checks 0
set failures 0
proc expect {condition message} {
  global checks failures
  incr checks
  if {![uplevel 1 [list expr $condition]]} {
    incr failures
    puts "FAIL: [uplevel 1 [list subst $message]]"
  }
}

proc layer_number {name} {
  return [expr {[regexp {^M([0-9])$} $name -> number] ? $number : 0}]
}

# Settings
expect {$core_utilization == 0.53} {outline utilization is set to $core_utilization, not 0.53}
expect {$core_aspect == 1.5 && abs($core_width / $core_height - 1.5) < 0.005} \
  {outline is set to $core_width by $core_height um (aspect $core_aspect), not 3:2}
expect {$scan_chain_count == 20} {$scan_chain_count scan chains are set, not 20}
expect {$scan_chain_limit <= 800} {scan chains may hold $scan_chain_limit flops, over 800}
expect {$scan_register_chain == 19 && $scan_register_clock eq "reg_clk"} \
  {chain $scan_register_chain on $scan_register_clock is set for the register clock, not chain 19 on reg_clk}
expect {[layer_number $signal_bottom_layer] >= 1 && [layer_number $signal_top_layer] == 7} \
  {signals are routed on $signal_bottom_layer to $signal_top_layer, not within M1 to M7 up to M7}
expect {$supply_pin_layers eq {M8 M9} && $power_layers eq {M8 M9}} \
  {the supply mesh and its pins are on $power_layers and $supply_pin_layers, not M8 and M9}
expect {$side_pin_layers eq {M4 M6} && $north_pin_layers eq {M5 M7}} \
  {pins are set on $side_pin_layers at the sides and $north_pin_layers at the north, not M4/M6 and M5/M7}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

proc box_um {box} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc is_logic_cell {master} {
  return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# Utilization at the floorplan, counting cells and macros
# The core fills the die, and a DEF gives the core only as the rows' extent, which stops short of the macro rows
read_def $floorplan_def
set block [ord::get_db_block]
lassign [box_um [$block getDieArea]] core_x0 core_y0 core_x1 core_y1
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_logic_cell $master]} {
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
}
set dbu [$block getDefUnits]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set utilization [expr {100.0 * $used / $dbu / $dbu / ($core_width * $core_height)}]
puts [format "Outline at the floorplan: core %.3f x %.3f um, utilization %.2f %%" $core_width $core_height $utilization]
expect {abs($utilization - 53.0) <= 1.0} {utilization at the floorplan is [format %.2f $utilization] %, not 53 +- 1}
expect {abs($core_width / $core_height - 1.5) <= 0.01} \
  {the core is [format %.3f $core_width] by [format %.3f $core_height] um, not 3:2}
odb::dbChip_destroy [[ord::get_db] getChip]

# Placed design
read_def $placed_def
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [list $die_x0 $die_y0 $die_x1 $die_y1] core_x0 core_y0 core_x1 core_y1

proc macros {master_name pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [[ord::get_db_block] findInst $name]
  }
  return $found
}

set segment_banks [macros fakeram_256x128 $segment_bank_pattern]
set context_banks [macros fakeram_256x128 $context_bank_pattern]
set ncq_table [macros fakeram_256x64 $ncq_table_pattern]
set free_list [macros fakeram_256x64 $free_list_pattern]
set sense_banks [macros fakeram7_64x256 $sense_bank_pattern]
expect {[llength $segment_banks] == 8 && [llength $context_banks] == 4} \
  {found [llength $segment_banks] segment and [llength $context_banks] context banks, not 8 and 4}
expect {[llength $ncq_table] == 1 && [llength $free_list] == 1 && [llength $sense_banks] == 3} \
  {found [llength $ncq_table] NCQ tables, [llength $free_list] free lists and [llength $sense_banks] sense banks}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    expect {[[$inst getBBox] xMin] % $grid == 0 && [[$inst getBBox] yMin] % $grid == 0} \
      {macro [$inst getName] is off the manufacturing grid}
    expect {[$inst isFixed]} {macro [$inst getName] is not fixed}
  }
}
expect {[llength $macros] == 17} {the design holds [llength $macros] macros, not 17}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  expect {$x0 >= $die_x0 && $y0 >= $die_y0 && $x1 <= $die_x1 && $y1 <= $die_y1} {macro [$inst getName] reaches out of the die}
  foreach other $macros {
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    if {$other ne $inst && $x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
      expect {0} {macros [$inst getName] and [$other getName] overlap}
    }
  }
}

# Free width beside a macro's edge, up to the next macro or the core edge
proc free_width {inst side {bound_var ""}} {
  global macros core_x0 core_x1
  if {$bound_var ne ""} {
    upvar 1 $bound_var bound
  }
  set bound core
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set reach [expr {$side eq "west" ? $x0 - $core_x0 : $core_x1 - $x1}]
  foreach other $macros {
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    if {$other eq $inst || $oy1 <= $y0 || $oy0 >= $y1} {
      continue
    }
    set gap [expr {$side eq "west" ? $x0 - $ox1 : $ox0 - $x1}]
    if {$gap >= 0 && $gap < $reach} {
      set reach $gap
      set bound macro
    }
  }
  return $reach
}

# South row: segment banks then context banks, back-to-back pairs R0 and MY, flush with the south edge
set south_row [concat $segment_banks $context_banks]
set by_x {}
foreach inst $south_row {
  lappend by_x [list [[$inst getBBox] xMin] $inst]
}
set west_to_east {}
foreach pair [lsort -integer -index 0 $by_x] {
  lappend west_to_east [lindex $pair 1]
}
expect {$west_to_east eq $south_row} {the south row does not run from segment bank 0 to context bank 3, west to east}
set position 0
foreach inst $south_row {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set orient [expr {$position % 2 == 0 ? "R0" : "MY"}]
  expect {abs($y0 - $core_y0) < 1e-6} {[$inst getName] is not flush with the south edge}
  expect {[$inst getOrient] eq $orient} {[$inst getName] is [$inst getOrient], not $orient}
  set side [expr {$position % 2 == 0 ? "west" : "east"}]
  set width [free_width $inst $side]
  expect {$width >= 9.9 && $width < $row_min_width + 2 * $macro_halo} \
    {the channel at the $side pin edge of [$inst getName] is [format %.2f $width] um, not a channel of about 10}
  expect {[free_width $inst [expr {$side eq "west" ? "east" : "west"}]] < 1e-6} \
    {[$inst getName] does not stand back to back with its pair}
  incr position
}

# North edge: the free list and the NCQ table back to back above the context banks, sense banks in the west half
set context_x0 [lindex [box_um [[lindex $context_banks 0] getBBox]] 0]
set context_x1 [lindex [box_um [[lindex $context_banks end] getBBox]] 2]
foreach inst [concat $free_list $ncq_table] orient {R0 MY} side {east west} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  expect {abs($y1 - $core_y1) < 1e-6} {[$inst getName] is not flush with the north edge}
  expect {[$inst getOrient] eq $orient} {[$inst getName] is [$inst getOrient], not $orient}
  expect {[free_width $inst $side] < 1e-6} {[$inst getName] does not stand back to back with its pair}
  expect {$x0 >= $context_x0 && $x1 <= $context_x1} {[$inst getName] is not above the context banks}
}
foreach inst $sense_banks {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  expect {abs($y1 - $core_y1) < 1e-6} {[$inst getName] is not flush with the north edge}
  expect {[$inst getOrient] eq "R0"} {[$inst getName] is [$inst getOrient], not R0 with its pins to the west}
  expect {$x1 <= ($core_x0 + $core_x1) / 2.0} {[$inst getName] is not in the west half}
  set width [free_width $inst west]
  expect {$width >= 9.9} {the channel at the west pin edge of [$inst getName] is [format %.2f $width] um}
}

# Channels narrower than a tapped row are blocked, and rows keep the halo
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [box_um [$blockage getBBox]]
  }
}
set channels {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach side {west east} {
    set width [free_width $inst $side bound]
    set halos [expr {$bound eq "macro" ? 2 : 1}]
    if {$width <= 0 || $width >= $row_min_width + $halos * $macro_halo} {
      continue
    }
    set channel [expr {$side eq "west" ? [list [expr {$x0 - $width}] $y0 $x0 $y1] : [list $x1 $y0 [expr {$x1 + $width}] $y1]}]
    lappend channels $channel
    lassign $channel cx0 cy0 cx1 cy1
    set covered 0
    foreach box $blockages {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $cx0 + 0.1 && $bx1 >= $cx1 - 0.1 && $by0 <= $cy0 + 0.1 && $by1 >= $cy1 - 0.1} {
        set covered 1
      }
    }
    expect {$covered} {no placement blockage covers the $side channel of [$inst getName]}
  }
}
set halo_rows 0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$rx0 < $x1 + $macro_halo - 1e-6 && $rx1 > $x0 - $macro_halo + 1e-6 &&
        $ry0 < $y1 + $macro_halo - 1e-6 && $ry1 > $y0 - $macro_halo + 1e-6} {
      incr halo_rows
    }
  }
}
expect {$macro_halo >= 1.0 && $halo_rows == 0} {$halo_rows rows reach into the macros' halo of $macro_halo um}
set in_channels 0
foreach inst [$block getInsts] {
  if {![is_logic_cell [$inst getMaster]]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach channel $channels {
    lassign $channel cx0 cy0 cx1 cy1
    if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
      incr in_channels
    }
  }
}
expect {$in_channels == 0} {$in_channels cells stand in the macros' channels}

# Pins by edge and layer; supply pins on the mesh
set north_pins {reg_* clk rst_n reg_clk reg_rst_n scan_*}
set misplaced [dict create west {} east {} north {} supply {} unplaced {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set group north
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    set group supply
  } elseif {[string match vq_* $name]} {
    set group west
  } elseif {[string match pl_* $name]} {
    set group east
  }
  if {[llength [$bterm getBPins]] == 0} {
    dict lappend misplaced unplaced $name
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lassign [box_um $box] x0 y0 x1 y1
      set edge [expr {$x0 <= $die_x0 + 1e-6 ? "west" : $x1 >= $die_x1 - 1e-6 ? "east" :
        $y1 >= $die_y1 - 1e-6 ? "north" : $y0 <= $die_y0 + 1e-6 ? "south" : "inside"}]
      if {$group eq "supply"} {
        set good [expr {$layer in {M8 M9}}]
      } elseif {$group eq "north"} {
        set known 0
        foreach pattern $north_pins {
          set known [expr {$known || [string match $pattern $name]}]
        }
        set good [expr {$known && $edge eq "north" && $layer in {M5 M7}}]
      } else {
        set good [expr {$edge eq $group && $layer in {M4 M6}}]
      }
      if {!$good} {
        dict lappend misplaced $group "$name ($edge, $layer)"
      }
    }
  }
}
foreach {group names} $misplaced {
  expect {[llength $names] == 0} {[llength $names] $group pins misplaced: [join [lrange [lsort -unique $names] 0 4] {, }]}
}

# One span for each interface, with no other interface's pin inside it, and every bus in bit order and in one
# piece. Positions run south to north on the west and east edges and west to east on the north edge.
set interfaces {
  vq_req {^vq_req_}
  vq_cpl {^vq_cpl_}
  pl_cmd {^pl_cmd_}
  pl_rsp {^pl_rsp_}
  pl_seg_req {^pl_seg_req_}
  pl_seg_rsp {^pl_seg_rsp_}
  {register port} {^reg_(req|write|addr|wdata|ack|rdata)(\[|$)}
  {clocks and resets} {^(clk|rst_n|reg_clk|reg_rst_n)$}
  scan {^scan_(en|in|out)(\[|$)}
}
set along {}
set outsiders {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set owner ""
  foreach {interface pattern} $interfaces {
    if {[regexp $pattern $name]} {
      set owner $interface
      break
    }
  }
  if {$owner eq ""} {
    lappend outsiders $name
    continue
  }
  lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] x0 y0 x1 y1
  set edge [expr {$x0 <= $die_x0 + 1e-6 ? "west" : $x1 >= $die_x1 - 1e-6 ? "east" :
    $y1 >= $die_y1 - 1e-6 ? "north" : "south"}]
  set position [expr {$edge in {west east} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
  dict lappend along $edge [list $position $owner $name]
}
expect {[llength $outsiders] == 0} {pins of no interface: [join [lrange [lsort $outsiders] 0 4] {, }]}

set edges_of {}
dict for {edge pins} $along {
  set pins [lsort -real -index 0 $pins]
  set places {}
  set index 0
  foreach pin $pins {
    lassign $pin position owner name
    dict lappend places $owner $index
    if {![dict exists $edges_of $owner] || $edge ni [dict get $edges_of $owner]} {
      dict lappend edges_of $owner $edge
    }
    incr index
  }
  dict for {owner indices} $places {
    set first [lindex $indices 0]
    set last [lindex $indices end]
    set strangers {}
    foreach pin [lrange $pins $first $last] {
      if {[lindex $pin 1] ne $owner} {
        lappend strangers [lindex $pin 2]
      }
    }
    set low [format %.3f [lindex $pins $first 0]]
    set high [format %.3f [lindex $pins $last 0]]
    puts [format "Pin span %-17s %-5s %8s to %8s um, %3d pins" $owner $edge $low $high [llength $indices]]
    expect {[llength $strangers] == 0} {interface $owner is split on the $edge edge: its span from $low to $high um\
      holds [llength $strangers] pins of other interfaces ([join [lrange $strangers 0 2] {, }])}

    # The slots of a span lie a track or two apart on one layer or the other, so a wider gap leaves part of the
    # interface away from the rest. The clocks and resets stand 1 um apart on purpose.
    set widest 0.0
    for {set k 1} {$k < [llength $indices]} {incr k} {
      set gap [expr {[lindex $pins [lindex $indices $k] 0] - [lindex $pins [lindex $indices [expr {$k - 1}]] 0]}]
      set widest [expr {max($widest, $gap)}]
    }
    if {$owner ne "clocks and resets"} {
      expect {$widest <= 1.0} {interface $owner leaves a gap of [format %.3f $widest] um between two of its pins\
        on the $edge edge, over 1 um}
    }

    # Buses of the interface: bit order along the edge, and no other pin between their bits
    set buses {}
    foreach index $indices {
      lassign [lindex $pins $index] position owner name
      if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
        dict lappend buses $bus [list $bit $index $position]
      }
    }
    dict for {bus bits} $buses {
      set bits [lsort -integer -index 0 $bits]
      set disorder {}
      for {set k 1} {$k < [llength $bits]} {incr k} {
        lassign [lindex $bits [expr {$k - 1}]] previous_bit previous_index previous_position
        lassign [lindex $bits $k] bit index position
        if {$index <= $previous_index} {
          lappend disorder "bit $bit at [format %.3f $position] um before bit $previous_bit at [format %.3f $previous_position] um"
        }
      }
      expect {[llength $disorder] == 0} {bus $bus of $owner is out of bit order on the $edge edge in\
        [llength $disorder] places: [lindex $disorder 0]}
      set indices_of_bus [lsort -integer [lmap entry $bits {lindex $entry 1}]]
      set width [expr {[lindex $indices_of_bus end] - [lindex $indices_of_bus 0] + 1}]
      expect {$width == [llength $bits]} {bus $bus of $owner has [expr {$width - [llength $bits]}] other pins\
        between its bits on the $edge edge}
    }
  }
}
dict for {owner edges} $edges_of {
  expect {[llength $edges] == 1} {interface $owner has pins on the [join $edges { and }] edges}
}

# Supply mesh on M8 and M9, nothing of a signal above M7
set high_signals {}
foreach net [$block getNets] {
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend layers [[$wire getTechLayer] getName]
      }
    }
  }
  if {[$net getSigType] in {POWER GROUND}} {
    expect {"M8" in $layers && "M9" in $layers} {supply net [$net getName] has no mesh on M8 and M9}
  } else {
    foreach layer $layers {
      if {[layer_number $layer] > 7} {
        lappend high_signals [$net getName]
      }
    }
  }
}
expect {[llength $high_signals] == 0} {signal nets above M7: [join [lrange [lsort -unique $high_signals] 0 4] {, }]}

# Scan chains, traced from scan_in to scan_out
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
          foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
              set input $candidate
            }
          }
        }
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Scan inputs and output ports on a net, also behind the buffers and inverters that repairs put in
proc scan_loads {net ports_var} {
  upvar 1 $ports_var ports
  set ports {}
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

set scan_flops 0
set spare_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[is_spare $inst]} {
    incr spare_flops [string match SDF* $master_name]
  } elseif {[string match SDF* $master_name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend plain_flops "[$inst getName] ($master_name)"
  }
}
expect {[llength $plain_flops] == 0} {[llength $plain_flops] registers are no scan flops: [join [lrange $plain_flops 0 4] {, }]}
set chained 0
for {set chain 0} {$chain < 20} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set flops {}
  set clocks {}
  set fault ""
  while {$net ne "NULL"} {
    set next_flops [scan_loads $net out_ports]
    if {"scan_out\[$chain\]" in $out_ports && [llength $next_flops] == 0} {
      break
    }
    if {[llength $next_flops] != 1 || [llength $flops] > 20000} {
      set fault "reaches [llength $next_flops] scan inputs from net [$net getName] after [llength $flops] flops"
      break
    }
    set flop [lindex $next_flops 0]
    lappend flops $flop
    dict incr clocks [clock_port [$flop findITerm CLK]]
    set net [[$flop findITerm QN] getNet]
  }
  if {$net eq "NULL" && $fault eq ""} {
    set fault "does not reach scan_out\[$chain\] after [llength $flops] flops"
  }
  expect {$fault eq ""} {scan chain $chain $fault}
  set clock [expr {$chain == 19 ? "reg_clk" : "clk"}]
  set length [llength $flops]
  incr chained $length
  puts [format "Scan chain %2d: %4d flops, clocks %s" $chain $length $clocks]
  expect {$length > 0 && $length <= 800} {scan chain $chain holds $length flops}
  expect {[dict keys $clocks] eq [list $clock]} {scan chain $chain has flops on [dict keys $clocks], not only $clock}
  if {$length > 0} {
    expect {![regexp $sync_first_stage_pattern [[lindex $flops end] getName]]} \
      {scan chain $chain ends on the synchronizer stage [[lindex $flops end] getName]}
  }
}
expect {$chained == $scan_flops} {the chains hold $chained of $scan_flops scan flops}
puts "Scan chains: $chained flops, and $spare_flops spare flops outside them"
set scan_enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
expect {$scan_enable_loads <= 64} {scan_en drives $scan_enable_loads pins without a buffer tree}

puts "Floorplan: [expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
