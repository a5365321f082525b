# Surplus delay cells: repair's hold buffers and every delay cell, as the cell count names them. Hold repair
# never takes out a cell that a later cell on the same path has made surplus, typically one on an input of an
# output register whose D pin was padded again later. A cell goes when, at each corner, the worst hold path
# through it keeps the margin without the cell's own delay on that path. Cells on no path that this session
# times stay, since the shift mode may need them. One cell at a time, so that each decision sees the removals
# before it.
proc hold_slack_without {name corner} {
  set path [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner]
  if {$path eq ""} {
    return INF
  }
  set arrivals {}
  foreach point [get_property $path points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  if {![dict exists $arrivals $name/A] || ![dict exists $arrivals $name/Y]} {
    error "the hold path through $name/Y does not pass its input"
  }
  return [expr {[get_property $path slack] - ([dict get $arrivals $name/Y] - [dict get $arrivals $name/A])}]
}

# Repair refuses to take out a buffer next to a port or to a cell that it may not touch, such as a port buffer
proc beside_fixed {inst} {
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    if {[llength [$net getBTerms]] || [$net isDoNotTouch]} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isDoNotTouch]} {
        return 1
      }
    }
  }
  return 0
}

proc remove_surplus_hold_cells {margin} {
  set block [ord::get_db_block]
  set candidates {}
  set timed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {(![regexp {^hold[0-9]+$} $name] && ![string match HB* [[$inst getMaster] getName]]) ||
        [$inst isDoNotTouch] || [beside_fixed $inst]} {
      continue
    }
    set slack [get_property [get_pins $name/Y] slack_min]
    if {![string is double -strict $slack]} {
      continue
    }
    incr timed
    if {$slack >= $margin} {
      lappend candidates [list $name $slack]
    }
  }

  set removed 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set name [lindex $candidate 0]
    set keeps 1
    foreach corner {fast slow} {
      set slack [hold_slack_without $name $corner]
      if {$slack ne "INF" && $slack < $margin} {
        set keeps 0
        break
      }
    }
    if {!$keeps} {
      continue
    }

    # An unmatched name would take out every buffer, the clock tree too
    set count [llength [$block getInsts]]
    if {[$block findInst $name] eq "NULL"} {
      error "hold cell $name is gone"
    }
    remove_buffers $name
    if {[llength [$block getInsts]] != $count - 1} {
      error "removing $name took [expr {$count - [llength [$block getInsts]]}] cells"
    }
    incr removed
  }
  puts "Surplus hold cells removed: $removed of $timed timed, [llength $candidates] with the margin in hand"
  return $removed
}
