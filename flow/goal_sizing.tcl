# Cells on the paths under the setup goal. After the hold passes, the paths that stay under the goal run
# through RVT and LVT gates and hold buffers, through the port layer's read selects, whose QN drives a slice
# of selects, and through the port buffers, which repair may not touch. A gate or buffer takes its SLVT twin,
# a port register of the region the strongest SLVT scan flop and a port buffer a stronger one, and each swap
# is kept only where the path's setup slack rises and every hold path through the cell keeps the margin at
# both corners, or leaves setup enough for the final hold pass to pay the rest back.

proc cell_hold_slack {name} {
  set worst INF
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -through [get_pins $name/*] -path_delay min -corner $corner] 0]
    if {$path ne ""} {
      set slack [get_property $path slack]
      if {$worst eq "INF" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc goal_sizing {goal hold_margin hold_exchange flop_cell group_name port_cell port_twins} {
  set block [ord::get_db_block]
  set group [$block findGroup $group_name]
  set members {}
  if {$group ne "NULL"} {
    foreach inst [$group getInsts] {
      dict set members [string map {\\ {}} [$inst getName]] 1
    }
  }
  set swapped 0
  set tried {}
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $goal] {
    # The slowest stages go first. Taken in path order, the hold buffers at a port input spent the hold margin
    # on a few ps each, and the gate behind them, worth 40 ps, then lost hold.
    set stages {}
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {![llength [get_ports -quiet [get_full_name $pin]]]} {
        set cell [get_cells -of_objects $pin]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          lappend stages [list [expr {$arrival - $previous}] $cell]
        }
        lappend cells $cell
      }
      set previous $arrival
    }
    set ordered [lmap stage [lsort -real -decreasing -index 0 $stages] {lindex $stage 1}]
    foreach cell $cells {
      if {$cell ni $ordered} {
        lappend ordered $cell
      }
    }
    foreach cell $ordered {
      set name [get_full_name $cell]
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set master [get_property $cell ref_name]
      set port_buffer [string match port_buffer* $name]
      if {$port_buffer && $master eq $port_cell} {
        set twins $port_twins
      } elseif {[string match SDFH* $master] && [dict exists $members $name] && $master ne $flop_cell} {
        set twins [list $flop_cell]
      } elseif {![string match SDF* $master] && ![string match ICG* $master] && ![[sta::sta_to_db_inst $cell] isDoNotTouch] &&
                [regexp {^(\w+)_ASAP7_75t_(R|L)$} $master -> base]} {
        set twins [list ${base}_ASAP7_75t_SL]
      } else {
        continue
      }
      set before [get_property $path slack]
      if {$port_buffer} {
        unset_dont_touch $cell
      }

      # The twin that gives the most setup slack once the hold that it takes below the margin is paid back at
      # the exchange rate, or none. A swap that takes hold below the margin must keep the goal after that
      # payment, and with no exchange rate it must keep the margin.
      set best ""
      set best_setup $before
      set best_worth $before
      foreach twin $twins {
        if {![llength [get_lib_cells -quiet $twin]]} {
          continue
        }
        replace_cell $name $twin
        set after [get_property [lindex [find_timing_paths -through [get_pins $name/*] -path_delay max] 0] slack]
        set hold [cell_hold_slack $name]
        set worth [expr {$after - $hold_exchange * max(0.0, $hold_margin - $hold)}]
        if {$worth > $best_worth && ($hold >= $hold_margin || ($hold_exchange > 0 && $worth >= $goal))} {
          set best $twin
          set best_setup $after
          set best_worth $worth
        } else {
          puts [format "Goal sizing %s not as %s: setup %.1f to %.1f ps, hold %.1f ps" $name $twin $before $after \
            $hold]
        }
      }
      if {$best eq ""} {
        replace_cell $name $master
      } else {
        replace_cell $name $best
        incr swapped
        puts [format "Goal sizing %s: %s to %s, setup %.1f to %.1f ps, hold %.1f ps" $name $master $best $before \
          $best_setup [cell_hold_slack $name]]
      }
      if {$port_buffer} {
        set_dont_touch $cell
      }
    }
  }
  return $swapped
}
