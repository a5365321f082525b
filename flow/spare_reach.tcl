# Cells that repair adds after the spares are placed, such as the buffers of a scan chain's long feed across empty
# rows, can land beyond the spares' reach (run 38, first tries). Each such cell that is free to move goes
# towards the nearest cluster until it is within the reach less the clusters' spread, and legalization then
# settles it. The move is a few microns at most.
proc pull_into_spare_reach {} {
  global spare_reach spare_spread
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set limit [expr {($spare_reach - $spare_spread) * $dbu}]

  # Cluster centres, from their cells' centres
  set sums {}
  foreach inst [$block getInsts] {
    if {![is_spare $inst] || ![regexp {^spare_(\d+)_} [$inst getName]]} {
      continue
    }
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    set box [$inst getBBox]
    dict lappend sums $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  set centres {}
  dict for {cluster points} $sums {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }

  # Bins wholly within the limit of a centre need no closer look
  set bin [expr {2.0 * $dbu}]
  set covered {}
  foreach centre $centres {
    lassign $centre x y
    set steps [expr {int($limit / $bin) + 1}]
    set column [expr {int(floor($x / $bin))}]
    set row [expr {int(floor($y / $bin))}]
    for {set i [expr {$column - $steps}]} {$i <= $column + $steps} {incr i} {
      for {set j [expr {$row - $steps}]} {$j <= $row + $steps} {incr j} {
        set far_x [expr {max(abs($i * $bin - $x), abs(($i + 1) * $bin - $x))}]
        set far_y [expr {max(abs($j * $bin - $y), abs(($j + 1) * $bin - $y))}]
        if {$far_x + $far_y <= $limit} {
          dict set covered "$i,$j" 1
        }
      }
    }
  }

  set moved 0
  set longest 0.0
  foreach inst [$block getInsts] {
    if {[is_spare $inst] || [[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[dict exists $covered "[expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]"]} {
      continue
    }
    set best {}
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}$centre]
      }
    }
    lassign $best distance centre_x centre_y
    if {$distance <= $limit} {
      continue
    }
    set share [expr {($distance - $limit) / $distance}]
    set step_x [expr {round(($centre_x - $x) * $share)}]
    set step_y [expr {round(($centre_y - $y) * $share)}]
    $inst setLocation [expr {[$box xMin] + $step_x}] [expr {[$box yMin] + $step_y}]
    set longest [expr {max($longest, (abs($step_x) + abs($step_y)) / double($dbu))}]
    puts [format "Spare reach: %s moved %.1f um towards a cluster %.1f um away" [$inst getName] \
      [expr {(abs($step_x) + abs($step_y)) / double($dbu)}] [expr {$distance / $dbu}]]
    incr moved
  }
  puts [format "Spare reach: %d cells moved, at most %.1f um" $moved $longest]
}
