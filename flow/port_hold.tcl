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
