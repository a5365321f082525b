# Scan chains again, by clock leaf, once the tree is built
#
# A shift path between two flops on one leaf buffer shares its whole clock path, so the derates cancel and it
# needs no hold delay. Between leaves that split near the root, the early and late derates on the rest of the
# tree take up to 30 ps at FF, which the placement-time order paid for in delay cells on most shift paths. The
# leaves are therefore cut into chains by location, each chain walks its leaves one after the other, and only
# the steps between leaves remain.

set block [ord::get_db_block]

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# What drives a scan input, back through repair's buffers: a flop or a scan_in port
proc scan_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    if {![is_repeater $inst]} {
      error "scan net [$net getName] is driven by [$inst getName], neither a flop nor a buffer"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Chains as stitched at placement
set next_flop {}
set first_flop {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} {
    continue
  }
  lappend scan_flops $inst
  lassign [scan_source [[$inst findITerm SI] getNet]] kind source
  if {$kind eq "port"} {
    dict set first_flop $source $inst
  } else {
    dict set next_flop $source $inst
  }
}
set chain_flops {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flop [dict get $first_flop "scan_in\[$chain\]"]
  set flops {}
  while {1} {
    lappend flops $flop
    if {![dict exists $next_flop $flop]} {
      break
    }
    set flop [dict get $next_flop $flop]
  }
  lappend chain_flops $flops
}
if {[llength [concat {*}$chain_flops]] != [llength $scan_flops]} {
  error "the chains hold [llength [concat {*}$chain_flops]] of [llength $scan_flops] scan flops"
}

# The element that the scan_out port reads: the port itself, or the input of the buffers that serve the port
# alone. Repair may have put the chain's end behind buffers or inverters that also drive logic, and rewiring
# one of those would change the function.
proc scan_out_reader {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  set reader $bterm
  while {1} {
    set inst [[$net getFirstOutput] getInst]
    set alone [expr {$reader eq $bterm ? [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1 :
      [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0}]
    if {[string match SDFH* [[$inst getMaster] getName]] || ![is_repeater $inst] || !$alone} {
      return $reader
    }
    set reader [$inst findITerm A]
    set net [$reader getNet]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest neighbour walk over items with places, from the one nearest a start point
proc walk {items places start} {
  set order {}
  set left $items
  set here $start
  while {[llength $left]} {
    set best -1
    set best_distance 0
    for {set i 0} {$i < [llength $left]} {incr i} {
      set d [distance [dict get $places [lindex $left $i]] $here]
      if {$best < 0 || $d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    set item [lindex $left $best]
    lappend order $item
    set here [dict get $places $item]
    set left [lreplace $left $best $best]
  }
  return $order
}

# Leaves in groups of about equal flop count, halving across the wider side each time
proc split_leaves {leaves groups} {
  global leaf_place leaf_size
  if {$groups == 1} {
    return [list $leaves]
  }
  set xs [lmap leaf $leaves {lindex [dict get $leaf_place $leaf] 0}]
  set ys [lmap leaf $leaves {lindex [dict get $leaf_place $leaf] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    global leaf_place
    expr {[lindex [dict get $leaf_place $a] $axis] < [lindex [dict get $leaf_place $b] $axis] ? -1 : 1}
  }} $axis] $leaves]
  set total 0
  foreach leaf $leaves {
    incr total [dict get $leaf_size $leaf]
  }
  set low_groups [expr {$groups / 2}]
  set wanted [expr {double($total) * $low_groups / $groups}]
  set count 0
  set cut 0
  foreach leaf $sorted {
    if {$count + [dict get $leaf_size $leaf] / 2.0 > $wanted && $cut > 0} {
      break
    }
    incr count [dict get $leaf_size $leaf]
    incr cut
  }
  return [concat [split_leaves [lrange $sorted 0 [expr {$cut - 1}]] $low_groups] \
    [split_leaves [lrange $sorted $cut end] [expr {$groups - $low_groups}]]]
}

# New order of one chain's flops: its leaves walked from the north edge, each leaf's flops walked from the
# previous flop
proc order_by_leaf {flops} {
  global leaf_place leaf_size
  set leaf_flops {}
  set places {}
  foreach flop $flops {
    dict lappend leaf_flops [[$flop findITerm CLK] getNet] $flop
    dict set places $flop [centre $flop]
  }
  set core [[ord::get_db_block] getCoreArea]
  set here [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [$core yMax]]
  set order {}
  foreach leaf [walk [dict keys $leaf_flops] $leaf_place $here] {
    set walked [walk [dict get $leaf_flops $leaf] $places $here]
    lappend order {*}$walked
    set here [dict get $places [lindex $walked end]]
  }
  return $order
}

# Leaves of the core chains' flops, with their flops' centre and count
set leaf_flops {}
set leaf_size {}
set leaf_place {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {$chain == $scan_register_chain} {
    continue
  }
  foreach flop [lindex $chain_flops $chain] {
    set leaf [[$flop findITerm CLK] getNet]
    dict lappend leaf_flops $leaf $flop
    dict incr leaf_size $leaf
  }
}
dict for {leaf flops} $leaf_flops {
  set xs [lmap flop $flops {lindex [centre $flop] 0}]
  set ys [lmap flop $flops {lindex [centre $flop] 1}]
  dict set leaf_place $leaf [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
foreach flop [lindex $chain_flops $scan_register_chain] {
  set leaf [[$flop findITerm CLK] getNet]
  if {[dict exists $leaf_flops $leaf]} {
    error "leaf [$leaf getName] clocks flops of the register clock's chain and of a core chain"
  }
  dict set leaf_place $leaf [centre $flop]
}

# Core chains west to east by centre of gravity, the register clock's chain in its place
set groups {}
foreach group [split_leaves [dict keys $leaf_flops] [expr {$scan_chain_count - 1}]] {
  set flops {}
  foreach leaf $group {
    lappend flops {*}[dict get $leaf_flops $leaf]
  }
  set xs [lmap leaf $group {lindex [dict get $leaf_place $leaf] 0}]
  lappend groups [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $flops]
}
set new_chains {}
foreach group [lsort -real -index 0 $groups] {
  lappend new_chains [order_by_leaf [lindex $group 1]]
}
set new_chains [linsert $new_chains $scan_register_chain [order_by_leaf [lindex $chain_flops $scan_register_chain]]]

# Each chain's feed from its scan_in port and the reader of its scan_out port, as they are now
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set feed($chain) [[[lindex $chain_flops $chain 0] findITerm SI] getNet]
  set reader($chain) [scan_out_reader "scan_out\[$chain\]"]
}

# Stitch again; a chain never ends on a synchronizer's first stage
set scan_length 0
set leaf_steps 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [lindex $new_chains $chain]
  if {[llength $flops] > $scan_chain_limit} {
    error "scan chain $chain holds [llength $flops] flops, over $scan_chain_limit"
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

  set net $feed($chain)
  set previous ""
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
    if {$previous ne ""} {
      set scan_length [expr {$scan_length + [distance [centre $previous] [centre $flop]]}]
      if {[[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
        incr leaf_steps
      }
    }
    set previous $flop
  }
  $reader($chain) disconnect
  $reader($chain) connect $net
  puts [format "Scan chain %2d: %4d flops" $chain [llength $flops]]
}
puts [format "Scan wiring between flops: %.0f um, %d steps between leaves" \
  [expr {$scan_length / [$block getDefUnits]}] $leaf_steps]

# Repair's buffers that fed only scan inputs now drive nothing
set removed 0
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] || [llength [$output getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set swept 1
  }
}
puts "Scan buffers removed: $removed"
