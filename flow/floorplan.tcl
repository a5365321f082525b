source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Outline, and the utilization that the netlist gives it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f %%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $tracks_script

# Macros by master and hierarchy, in the order of their index
proc find_macros {master_name pattern count} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "found [llength $names] instances of $master_name matching $pattern, expected $count"
  }
  return [lsort -dictionary $names]
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc add_blockage {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDefUnits]
  odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set segment_banks [find_macros fakeram_256x128 $segment_bank_pattern 8]
set context_banks [find_macros fakeram_256x128 $context_bank_pattern 4]
set ncq_table [find_macros fakeram_256x64 $ncq_table_pattern 1]
set free_list [find_macros fakeram_256x64 $free_list_pattern 1]
set sense_banks [find_macros fakeram7_64x256 $sense_bank_pattern 3]

# South row: back-to-back pairs, whose pin edges face blocked channels of equal width
lassign [macro_size [lindex $segment_banks 0]] bank_width south_row_top
set south_banks [concat $segment_banks $context_banks]
set pairs [expr {[llength $south_banks] / 2}]
set channel [expr {floor(($core_width - [llength $south_banks] * $bank_width) / ($pairs + 1) / $site_width) * $site_width}]
if {$channel < $macro_channel} {
  error "the south macro row leaves channels of [format %.2f $channel] um, under $macro_channel um"
}
set channel_west 0.0
foreach {west_bank east_bank} $south_banks {
  set x [snap [expr {$channel_west + $channel}] $site_width]
  add_blockage $channel_west 0 $x $south_row_top
  place_macro -macro_name $west_bank -location [list $x 0] -orientation R0 -exact
  place_macro -macro_name $east_bank -location [list [expr {$x + $bank_width}] 0] -orientation MY -exact
  set channel_west [expr {$x + 2 * $bank_width}]
}
add_blockage $channel_west 0 $core_width $south_row_top
puts [format "South row channels: %.3f um" $channel]

# North edge: NCQ table and free list back to back above the context banks
lassign [macro_size $ncq_table] table_width table_height
set context_west [expr {[[[$block findInst [lindex $context_banks 0]] getBBox] xMin] / double($dbu)}]
set context_east [expr {[[[$block findInst [lindex $context_banks end]] getBBox] xMax] / double($dbu)}]
set x [snap [expr {($context_west + $context_east) / 2.0 - $table_width}] $site_width]
set y [expr {$core_height - $table_height}]
place_macro -macro_name $free_list -location [list $x $y] -orientation R0 -exact
place_macro -macro_name $ncq_table -location [list [expr {$x + $table_width}] $y] -orientation MY -exact
set north_pins_east [expr {$x - $macro_halo}]
if {$core_width - ($x + 2 * $table_width) < $row_min_width + $macro_halo} {
  add_blockage [expr {$x + 2 * $table_width}] $y $core_width $core_height
}

# North edge: sense banks in the west half, pins facing west over their channels
lassign [macro_size [lindex $sense_banks 0]] sense_width sense_height
set y [expr {$core_height - $sense_height}]
set x 0.0
foreach bank $sense_banks {
  set channel_west $x
  set x [snap [expr {$x + $macro_channel}] $site_width]
  add_blockage $channel_west $y $x $core_height
  place_macro -macro_name $bank -location [list $x $y] -orientation R0 -exact
  set x [expr {$x + $sense_width}]
}
set north_pins_west [expr {$x + $macro_halo}]
if {$x > $core_width / 2.0} {
  error "the sense banks reach [format %.1f $x] um, past the west half"
}
set north_row_bottom $y

foreach name [concat $south_banks $ncq_table $free_list $sense_banks] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Rows, taps and grid
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
source flow/pdn.tcl
pdngen
source flow/mesh_straps.tcl

# The grid generator also pins rail and strap ends at the die edge; only the mesh stays a pin
foreach net [list $power_net $ground_net] {
  foreach bterm [[$block findNet $net] getBTerms] {
    set mesh {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] in $supply_pin_layers} {
          lappend mesh [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $mesh {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus FIRM
  }
}

# Pins by edge, away from the macros' channels
proc port_names {patterns {except {}}} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND} || $name in $except} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

set edge_margin 1.0
set north_centre [expr {$core_width / 2.0}]
set clock_half_span 2.0
set register_span [expr {[llength [port_names $north_register_pins $north_clock_pins]] * $north_pin_pitch}]
set scan_span [expr {[llength [port_names $north_scan_pins]] * $north_pin_pitch}]
# The clock pins stay at the centre unless the register pins would reach over the sense banks
set north_centre [expr {max($north_centre, $north_pins_west + $register_span + $clock_half_span)}]
if {$north_centre + $clock_half_span + $scan_span > $north_pins_east} {
  error "the north pins do not fit between the sense banks and the NCQ table"
}
# Pin slots on an edge: every second track of each pin layer, as the pin placer spaces them, and two tracks
# clear of the supply straps that reach the edge on that layer (M6 at the sides, M5 and M7 at the north).
# At one track from a wide M6 strap, place_pin moved pins on by a track, which broke the bit order.
proc pin_slots {edge layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set slots {}
  foreach layer_name $layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$edge eq "north" ? [$grid getGridX] : [$grid getGridY]}]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set straps {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
            continue
          }
          if {$edge eq "north" && [$wire yMax] >= [$die yMax]} {
            lappend straps [list [$wire xMin] [$wire xMax]]
          } elseif {$edge eq "west" && [$wire xMin] <= [$die xMin]} {
            lappend straps [list [$wire yMin] [$wire yMax]]
          } elseif {$edge eq "east" && [$wire xMax] >= [$die xMax]} {
            lappend straps [list [$wire yMin] [$wire yMax]]
          }
        }
      }
    }
    for {set index 0} {$index < [llength $tracks]} {incr index 2} {
      set track [lindex $tracks $index]
      set clear 1
      foreach strap $straps {
        if {$track > [lindex $strap 0] - 2 * $pitch && $track < [lindex $strap 1] + 2 * $pitch} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend slots [list $track $layer_name]
      }
    }
  }
  return [lsort -integer -index 0 $slots]
}

# The ports of one interface in the order of pin_interfaces, each bus from bit 0
proc interface_ports {interface} {
  global pin_interfaces
  set ports {}
  foreach base [dict get $pin_interfaces $interface] {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list -1 $name]
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit] && $bus eq $base} {
        lappend bits [list $bit $name]
      }
    }
    if {[llength $bits] == 0} {
      error "no port of interface $interface is named $base"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

# Places an interface on consecutive slots from start, going north or east (direction 1) or south or west (-1),
# with its ports in order towards north and east either way; returns the two ends of its span in um
proc place_span {interface edge start direction} {
  global pin_slots core_width core_height
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set ports [interface_ports $interface]
  set free {}
  foreach slot $pin_slots($edge) {
    set position [expr {double([lindex $slot 0]) / $dbu}]
    if {($direction > 0 && $position >= $start) || ($direction < 0 && $position <= $start)} {
      lappend free $slot
    }
  }
  if {$direction < 0} {
    set free [lreverse $free]
  }
  if {[llength $free] < [llength $ports]} {
    error "the $edge edge has [llength $free] free pin slots from $start um, too few for the [llength $ports] of $interface"
  }
  set taken [lrange $free 0 [expr {[llength $ports] - 1}]]
  if {$direction < 0} {
    set taken [lreverse $taken]
  }
  foreach port $ports slot $taken {
    lassign $slot track layer_name
    set layer [[ord::get_db_tech] findLayer $layer_name]
    # A pin is a stub of the layer's width and minimum area, and its location is the stub's centre
    set depth [expr {ceil([$layer getArea] / [$layer getWidth] / 2.0) * 2.0 / $dbu}]
    set position [expr {double($track) / $dbu}]
    switch $edge {
      west {set location [list [expr {$depth / 2.0}] $position]}
      east {set location [list [expr {$core_width - $depth / 2.0}] $position]}
      north {set location [list $position [expr {$core_height - $depth / 2.0}]]}
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set placed [expr {$edge eq "north" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    if {$placed != $track} {
      error "$port was placed at [expr {double($placed) / $dbu}] um, off its slot at $position um on $layer_name"
    }
  }
  set span [list [expr {double([lindex $taken 0 0]) / $dbu}] [expr {double([lindex $taken end 0]) / $dbu}]]
  puts [format "Pin span %-10s %-5s %8.3f to %8.3f um, %3d pins" $interface $edge {*}$span [llength $ports]]
  return $span
}

# place_pin reports a snap of one database unit for about half of the pins although every slot is a track, so
# that report is held back while the spans are placed. place_span checks the place of every pin itself.
suppress_message PPL 70
foreach edge {west east} {
  set pin_slots($edge) [pin_slots $edge $side_pin_layers]
}
set pin_slots(north) [pin_slots north $north_pin_layers]
set band_south [expr {$south_row_top + $macro_halo}]

# West edge. The decoder's segment entries go down into the south row, so vq_req starts at the foot of the
# band. The completion output stands under the sense banks, so vq_cpl ends at their halo.
place_span vq_req west $band_south 1
place_span vq_cpl west [expr {$north_row_bottom - $macro_halo}] -1

# East edge, from the south row up. The segment lookup reads the segment banks of the south row, and the frame
# builder sits above it in the band. pl_rsp follows directly. At the top of the edge, beside the NCQ table, its
# input stage drew logic into the north east corner, the point of the mesh farthest from the bumps, where the
# static drop on VDD rose to 2.62% (run 21), and the reset gates of the east pins lay 100 um apart.
lassign [place_span pl_seg_req east $band_south 1] low high
lassign [place_span pl_seg_rsp east [expr {$high + $pin_span_gap}] 1] low high
lassign [place_span pl_cmd east [expr {$high + $pin_span_gap}] 1] low high
place_span pl_rsp east [expr {$high + $pin_span_gap}] 1

# North edge: the register port against the clocks' west end, over the register file, and scan to their east
lassign [place_span register north [expr {$north_centre - $clock_half_span - $pin_span_gap}] -1] low high
if {$low < $north_pins_west} {
  error "the register port reaches [format %.3f $low] um, over the sense banks"
}
lassign [place_span scan north [expr {$north_centre + $clock_half_span + $pin_span_gap}] 1] low high
if {$high > $north_pins_east} {
  error "the scan pins reach [format %.3f $high] um, over the NCQ table"
}
unsuppress_message PPL 70

# Every signal pin but the clocks and resets lies in a span
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $north_clock_pins &&
      [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] ports belong to no pin span: [join [lrange $unplaced 0 4] {, }]"
}

# Clock pins on M7, the trunk's layer, so that neither clock has to come down to M5 at the edge. The two clocks
# are asynchronous, so they take the ends of their span, 3 um apart, with the resets between them on M5.
proc nearest_track {layer_name x} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set best {}
  foreach track [$grid getGridX] {
    if {$best eq {} || abs($track - $x * $dbu) < abs($best - $x * $dbu)} {
      set best $track
    }
  }
  return [expr {double($best) / $dbu}]
}

set clock_pin_offset [expr {$clock_half_span - 0.5}]
set reset_pins [lsearch -all -inline -not -exact $north_clock_pins [lindex $trunk_layer_pins 0]]
set reset_pins [lsearch -all -inline -not -exact $reset_pins [lindex $trunk_layer_pins 1]]
set north_clock_places [list \
  [lindex $trunk_layer_pins 0] [lindex $north_pin_layers end] [expr {$north_centre - $clock_pin_offset}] \
  [lindex $reset_pins 0] [lindex $north_pin_layers 0] [expr {$north_centre - 0.5}] \
  [lindex $reset_pins 1] [lindex $north_pin_layers 0] [expr {$north_centre + 0.5}] \
  [lindex $trunk_layer_pins 1] [lindex $north_pin_layers end] [expr {$north_centre + $clock_pin_offset}]]
foreach {port layer x} $north_clock_places {
  place_pin -pin_name $port -layer $layer -location [list [nearest_track $layer $x] $core_height] \
    -force_to_die_boundary
}

file mkdir $reports
report_design_area
write_db $results/floorplan.odb
write_def $results/floorplan.def
