# The mesh's second straps on M8 and M9 are no pins, so the abstract shows them as obstructions, strap by
# strap, inside the OBS section of the lines in abstract

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set second_width [expr {round($mesh_second_width * $units)}]
set second_straps {}
foreach net_name [list $power_net $ground_net] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set narrow [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
      if {$layer in $supply_pin_layers && $narrow == $second_width} {
        dict lappend second_straps $layer [format "     RECT %g %g %g %g ;" [expr {[$box xMin] / $units}] \
          [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
      }
    }
  }
}
set end [lsearch -exact -start [lsearch -regexp $abstract {^\s*OBS\s*$}] $abstract "  END"]
set obstructions {}
set second_count 0
dict for {layer rects} $second_straps {
  lappend obstructions "    LAYER $layer ;" {*}$rects
  incr second_count [llength $rects]
}
set abstract [linsert $abstract $end {*}$obstructions]
puts "Abstract: $second_count second mesh straps as obstructions"
