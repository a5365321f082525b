# Hold at the port layer's inputs. Repair pads a register's D pin, which the register's internal paths share,
# so it stops where those have less setup slack than its margin, while the paths from the pin have more. Here
# each input's net behind its port buffer takes a delay cell for all its loads, since every load of that net
# is reached from the pin alone, as long as the pin's own setup slack keeps the margin.

proc port_slack {port delay corner} {
  set path [lindex [find_timing_paths -from $port -path_delay $delay -corner $corner -group_path_count 1] 0]
  if {$path eq ""} {
    return INF
  }
  return [get_property $path slack]
}

proc repair_port_hold {pattern cell hold_margin setup_margin} {
  set block [ord::get_db_block]
  set added 0
  foreach port [get_ports $pattern -filter "direction == input"] {
    set name [get_full_name $port]
    for {set round 0} {$round < 4} {incr round} {
      set hold [expr {min([port_slack $port min slow], [port_slack $port min fast])}]
      set setup [port_slack $port max slow]
      if {$hold >= $hold_margin || $setup < $setup_margin} {
        break
      }

      # The net after the port's own buffer, or the port's net where no buffer stands
      set net [[$block findBTerm $name] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
          set net [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      insert_buffer -load_pins $loads -buffer_cell $cell -buffer_name port_hold -net_name port_hold_net
      incr added
      set after [expr {min([port_slack $port min slow], [port_slack $port min fast])}]
      puts [format "Port hold %s: %.1f ps, setup %.1f ps; %.1f ps with a %s" $name $hold $setup $after $cell]
    }
  }
  return $added
}

# Hold on a port layer input path, paid back behind the last pin of the path that only the ports reach, so that
# the register's own paths through its D pin keep their setup. Each delay cell is added only where every path
# through that pin keeps the cell's cost at SS above the setup margin.
proc repair_port_path_hold {pattern cell hold_margin setup_margin cell_cost} {
  set added 0
  for {set round 0} {$round < 6} {incr round} {
    set paths {}
    foreach corner {slow fast} {
      lappend paths {*}[find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
        -group_path_count 50 -endpoint_path_count 1]
    }
    set pins {}
    foreach path $paths {
      set start [get_property $path startpoint]
      if {![llength [get_ports -quiet [get_full_name $start]]] || ![string match $pattern [get_full_name $start]]} {
        continue
      }
      set chosen ""
      foreach point [lreverse [lrange [get_property $path points] 0 end-1]] {
        set pin [get_property $point pin]
        if {[llength [get_ports -quiet [get_full_name $pin]]] || [get_property $pin direction] ne "input"} {
          continue
        }
        set starts [get_fanin -to $pin -startpoints_only -flat]
        if {[llength [get_ports -quiet [lmap start $starts {get_full_name $start}]]] == [llength $starts]} {
          set chosen $pin
          break
        }
      }
      if {$chosen ne ""} {
        dict set pins [get_full_name $chosen] $chosen
      }
    }
    set round_added 0
    dict for {name pin} $pins {
      set setup [get_property [lindex [find_timing_paths -through $pin -path_delay max] 0] slack]
      set hold [get_property [lindex [find_timing_paths -through $pin -path_delay min] 0] slack]
      if {$setup - $cell_cost < $setup_margin} {
        puts [format "Port path hold %s: %.1f ps, setup %.1f ps, no room for a %s" $name $hold $setup $cell]
        continue
      }
      insert_buffer -load_pins [list $pin] -buffer_cell $cell -buffer_name port_path_hold -net_name port_path_hold_net
      incr round_added
      set after_hold [get_property [lindex [find_timing_paths -through $pin -path_delay min] 0] slack]
      set after_setup [get_property [lindex [find_timing_paths -through $pin -path_delay max] 0] slack]
      puts [format "Port path hold %s: hold %.1f to %.1f ps, setup %.1f to %.1f ps with a %s" $name $hold \
        $after_hold $setup $after_setup $cell]
    }
    incr added $round_added
    if {!$round_added} {
      break
    }
  }
  return $added
}
