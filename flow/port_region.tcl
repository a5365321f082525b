# Port-layer registers in a region along the east edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set port_registers [dict create]
foreach port [get_ports $port_region_ports] {
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
  }
  foreach cell $cells {
    dict set port_registers [get_full_name $cell] 1
  }
}

# A register that also drives another interface, such as the core reset's synchronizer, stays free
set other_outputs {}
foreach port [all_outputs] {
  if {![string match $port_region_ports [get_full_name $port]]} {
    lappend other_outputs $port
  }
}
foreach cell [get_fanin -to $other_outputs -startpoints_only -only_cells -flat] {
  dict unset port_registers [get_full_name $cell]
}

# Span of the ports' pins along the edge
set low ""
set high ""
foreach port [get_ports $port_region_ports] {
  set bterm [$block findBTerm [get_full_name $port]]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
  }
}

set die [$block getDieArea]
set margin [expr {round($port_region_margin * $dbu)}]
set x_low [expr {[$die xMax] - round($port_region_width * $dbu)}]
set y_low [expr {max([$die yMin], $low - $margin)}]
set y_high [expr {min([$die yMax], $high + $margin)}]

set region [odb::dbRegion_create $block port_layer]
odb::dbBox_create $region $x_low $y_low [$die xMax] $y_high
set group [odb::dbGroup_create $region port_layer]
set port_flop_master [[ord::get_db] findMaster $port_flop_cell]
foreach name [dict keys $port_registers] {
  set inst [$block findInst $name]
  $group addInst $inst
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst swapMaster $port_flop_master
  }
}
puts [format "Port-layer registers in the east region: %d, x from %.1f um, y %.1f to %.1f um" \
  [dict size $port_registers] [expr {double($x_low) / $dbu}] [expr {double($y_low) / $dbu}] \
  [expr {double($y_high) / $dbu}]]
