# Spare-cell clusters, placed on the globally placed logic

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Logic cells and macros as placed
set logic_centres {}
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend blocked [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
    continue
  }
  if {[$master getType] ne "CORE" || [is_spare $inst]} {
    continue
  }
  lappend logic_centres [format {[%.3f, %.3f]} [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Timing repair after this placement buffers port nets at their pins, where no logic stood before, so the pins
# count as logic too. Two such buffers were 21.4 um from a spare in the first try of run 38.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend logic_centres [format {[%.3f, %.3f]} [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}

# Cluster centres, written and read back as plain text
set layout_file $results/spare_layout.json
set sites_file $results/spare_sites.txt
set handle [open $layout_file w]
puts $handle [format {{"core": [%.3f, %.3f, %.3f, %.3f], "blocked": [%s], "cells": [%s]}} \
  [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] \
  [join [lmap box $blocked {format {[%.3f, %.3f, %.3f, %.3f]} {*}$box}] ", "] [join $logic_centres ", "]]
close $handle
puts [exec python3 flow/spare_sites.py $layout_file --cover [expr {$spare_reach - $spare_spread}] \
  --load $spare_cluster_load --count $spare_cluster_count --output $sites_file]
set handle [open $sites_file]
set sites [split [string trim [read $handle]] "\n"]
close $handle

# Rows by their lower edge, for the place and orientation of each cluster
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# The row segment nearest a point that has room for a given width, leaving out one row
proc nearest_row {x y width {skip_y ""}} {
  global rows
  set best {}
  foreach row $rows {
    lassign $row row_y row_x_min row_x_max
    if {$row_x_max - $row_x_min < $width || $row_y eq $skip_y} {
      continue
    }
    set distance [expr {abs($row_y - $y) + max(0, $row_x_min - ($x - $width / 2), ($x + $width / 2) - $row_x_max)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  return [lindex $best 1]
}

# A cluster whose centre lies in a placement region joins the region's group, since legalization keeps other
# cells out of a region. The port layer's region took 16 um of the east edge, and its clusters ended outside it,
# up to 27.6 um from the registers at the edge (run 37).
proc region_group {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return NULL
}

# Each cluster's cells side by side in the two rows nearest its centre, half the width in each, left for
# legalization to settle. Inputs are tied low through the cluster's own tie cell, and outputs stay open. The
# flops are clocked from the core clock's root net, since a register without a clock is an unclocked endpoint,
# and the tree builder then takes them as ordinary sinks. The clock gates' clock pins are tied, since a gate
# drives no register.
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set spare_count 0
set index 0
foreach site $sites {
  lassign $site x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set members [list tie $spare_tie_cell]
  lappend members {*}$spare_cluster_cells
  set halves {{} {}}
  set widths {0 0}
  foreach {function master_name} $members {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name is not in the libraries"
    }
    set half [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset halves $half [concat [lindex $halves $half] [list $function $master]]
    lset widths $half [expr {[lindex $widths $half] + [$master getWidth]}]
  }
  set first_row [nearest_row $x $y [lindex $widths 0]]
  set second_row [nearest_row $x $y [lindex $widths 1] [lindex $first_row 0]]

  set group [region_group $x $y]
  set tie_net [odb::dbNet_create $block spare_${index}_tie_low]
  set counts {}
  foreach half {0 1} row [list $first_row $second_row] {
    lassign $row row_y row_x_min row_x_max orient
    set width [lindex $widths $half]
    set place_x [expr {max($row_x_min, min($row_x_max - $width, $x - $width / 2))}]
    set place_x [expr {$row_x_min + ($place_x - $row_x_min) / $site_width * $site_width}]
    foreach {function master} [lindex $halves $half] {
      dict incr counts $function
      set name spare_${index}_${function}
      if {[llength [lsearch -all $members $function]] > 1} {
        set name ${name}_[expr {[dict get $counts $function] - 1}]
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setSourceType USER
      $inst setOrient $orient
      $inst setLocation $place_x $row_y
      $inst setPlacementStatus PLACED
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      set place_x [expr {$place_x + [$master getWidth]}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$function eq "tie"} {
          $iterm connect $tie_net
        } elseif {[$mterm getIoType] eq "INPUT"} {
          if {$function eq "flop" && [$mterm getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie_net
          }
        }
      }
      if {$function ne "flop"} {
        set_dont_touch [get_cells $name]
      }
      if {$function ne "tie"} {
        incr spare_count
      }
    }
  }
  set_dont_touch [get_nets [$tie_net getName]]
  incr index
}
global_connect
puts "Spare cells: $spare_count in $index clusters, for [llength $logic_centres] logic cells and pins"
