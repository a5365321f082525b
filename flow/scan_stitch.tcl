# Scan chains by location: balanced regions, then lowest-weight-first ordering within each

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock port of a register, back through buffers, inverters and clock gates
proc clock_port {iterm} {
  global clock_port_of_net
  set net [$iterm getNet]
  set visited {}
  set port ""
  while {$net ne "NULL" && $net ni $visited} {
    if {[info exists clock_port_of_net($net)]} {
      set port $clock_port_of_net($net)
      break
    }
    lappend visited $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      break
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inputs {}
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs $input
        }
      }
      set clock_input [[$driver getInst] findITerm CLK]
      if {$clock_input ne "NULL"} {
        set next [$clock_input getNet]
      } elseif {[llength $inputs] == 1} {
        set next [[lindex $inputs 0] getNet]
      }
    }
    set net $next
  }
  foreach seen $visited {
    set clock_port_of_net($seen) $port
  }
  return $port
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits the flops into regions of equal size across the longer side of their bounding box
proc split_regions {flops count} {
  global position
  if {$count == 1} {
    return [list $flops]
  }
  set xs {}
  set ys {}
  foreach flop $flops {
    lappend xs [lindex $position($flop) 0]
    lappend ys [lindex $position($flop) 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [lindex $position($flop) $axis] $flop]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set low_count [expr {$count / 2}]
  set cut [expr {round(double([llength $flops]) * $low_count / $count)}]
  return [concat [split_regions [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
    [split_regions [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

# Hamiltonian path by lowest weight first: shortest edges first, no vertex of degree three, no cycle
proc order_region {flops} {
  global position
  set n [llength $flops]
  if {$n < 3} {
    return $flops
  }
  set edges {}
  for {set i 0} {$i < $n} {incr i} {
    lassign $position([lindex $flops $i]) xi yi
    set degree($i) 0
    set root($i) $i
    set neighbours($i) {}
    for {set j [expr {$i + 1}]} {$j < $n} {incr j} {
      lassign $position([lindex $flops $j]) xj yj
      lappend edges [list [expr {abs($xi - $xj) + abs($yi - $yj)}] $i $j]
    }
  }
  set joined 0
  foreach edge [lsort -integer -index 0 $edges] {
    lassign $edge weight i j
    if {$degree($i) == 2 || $degree($j) == 2} {
      continue
    }
    set ri $i
    while {$root($ri) != $ri} {
      set ri $root($ri)
    }
    set rj $j
    while {$root($rj) != $rj} {
      set rj $root($rj)
    }
    if {$ri == $rj} {
      continue
    }
    set root($ri) $rj
    set root($i) $rj
    incr degree($i)
    incr degree($j)
    lappend neighbours($i) $j
    lappend neighbours($j) $i
    if {[incr joined] == $n - 1} {
      break
    }
  }

  # Walk from the end nearer the north edge, where the scan ports are
  set ends {}
  for {set i 0} {$i < $n} {incr i} {
    if {$degree($i) == 1} {
      lappend ends $i
    }
  }
  lassign $ends first last
  if {[lindex $position([lindex $flops $last]) 1] > [lindex $position([lindex $flops $first]) 1]} {
    set first $last
  }
  set order [list [lindex $flops $first]]
  set previous -1
  set current $first
  for {set k 1} {$k < $n} {incr k} {
    foreach next $neighbours($current) {
      if {$next != $previous} {
        break
      }
    }
    set previous $current
    set current $next
    lappend order [lindex $flops $current]
  }
  return $order
}

proc scan_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Scan flops by clock
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set position($inst) [centre $inst]
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq $scan_core_clock} {
    lappend core_flops $inst
  } elseif {$clock eq $scan_register_clock} {
    lappend register_flops $inst
  } else {
    error "scan flop [$inst getName] is clocked from '$clock', neither $scan_core_clock nor $scan_register_clock"
  }
}

# One region for each core chain, west to east by centre of gravity
set regions {}
foreach region [split_regions $core_flops [expr {$scan_chain_count - 1}]] {
  set sum 0
  foreach flop $region {
    incr sum [lindex $position($flop) 0]
  }
  lappend regions [list [expr {$sum / max(1, [llength $region])}] $region]
}
set chains {}
foreach region [lsort -integer -index 0 $regions] {
  lappend chains [order_region [lindex $region 1]]
}
set chains [linsert $chains $scan_register_chain [order_region $register_flops]]

# Stitch; the chain never ends on a synchronizer's first stage
set scan_length 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  if {[llength $flops] > $scan_chain_limit} {
    error "scan chain $chain holds [llength $flops] flops, over $scan_chain_limit"
  }
  if {[llength $flops] == 0} {
    error "scan chain $chain is empty"
  }
  for {set k [expr {[llength $flops] - 1}]} {$k >= 0} {incr k -1} {
    if {![regexp $sync_first_stage_pattern [[lindex $flops $k] getName]]} {
      break
    }
  }
  if {$k < 0} {
    error "scan chain $chain holds only synchronizer first stages"
  }
  set flops [concat [lreplace $flops $k $k] [list [lindex $flops $k]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous ""
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [scan_net [$flop findITerm QN]]
    if {$previous ne ""} {
      lassign $position($previous) x0 y0
      lassign $position($flop) x1 y1
      set scan_length [expr {$scan_length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $flop
  }

  # The last flop drives the port, and the tie cells and buffers that drove it go
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set dead_nets [list [$scan_out getNet]]
  $scan_out disconnect
  $scan_out connect $net
  while {[llength $dead_nets] > 0} {
    set dead_nets [lassign $dead_nets dead]
    if {$dead eq "NULL" || [llength [$dead getBTerms]] > 0} {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$dead getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] != 1 || ![regexp {^(TIE|BUF)} [[[lindex $drivers 0] getMaster] getName]]} {
      continue
    }
    foreach iterm [[lindex $drivers 0] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend dead_nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy [lindex $drivers 0]
    odb::dbNet_destroy $dead
  }
  puts [format "Scan chain %2d: %4d flops, clock %s" $chain [llength $flops] \
    [expr {$chain == $scan_register_chain ? $scan_register_clock : $scan_core_clock}]]
}
puts [format "Scan wiring between flops: %.0f um" [expr {double($scan_length) / $dbu}]]
