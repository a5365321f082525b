# Buffer tree for scan_en, planned by location once the cells are placed

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
unset_dont_touch [get_nets [$scan_enable_net getName]]

# Buffers that stand before the tree is built; those that repair adds later can be told from them
set earlier_buffers [dict create]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    dict set earlier_buffers [$inst getName] 1
  }
}

# A leaf buffer drives at most 40 scan flops within 20 um, and each buffer above drives at most six buffers
# below it, within twice the reach of the level below. Legalization can move a leaf several microns off its
# cluster, and a BUFx16f still keeps such a leaf near 75 ps at SS, under the 100 ps limit.
set leaf_cell BUFx16f_ASAP7_75t_L
set leaf_fanout 40
set leaf_reach 20.0
set branch_cell BUFx12f_ASAP7_75t_L
set branch_fanout 6
set root_cell BUFx16f_ASAP7_75t_L

proc centre_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits the items into groups of at most limit members and at most reach across (half perimeter), halving
# across the longer side of their spread
proc split_groups {items limit reach} {
  global location
  set xs [lsort -integer [lmap item $items {lindex $location($item) 0}]]
  set ys [lsort -integer [lmap item $items {lindex $location($item) 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] == 1 || ([llength $items] <= $limit && $width + $height <= $reach)} {
    return [list $items]
  }
  set groups [expr {max(2, ([llength $items] + $limit - 1) / $limit)}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap item $items {list $item [lindex $location($item) $axis]}]]
  set cut [expr {max(1, round(double([llength $items]) * ($groups / 2) / $groups))}]
  set low [lmap pair [lrange $sorted 0 [expr {$cut - 1}]] {lindex $pair 0}]
  set high [lmap pair [lrange $sorted $cut end] {lindex $pair 0}]
  return [concat [split_groups $low $limit $reach] [split_groups $high $limit $reach]]
}

# One buffer for each group, at the group's centre of gravity, driving the group's pins
proc drive_groups {groups master level} {
  global location block
  set inputs {}
  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach item $group {
      incr x [lindex $location($item) 0]
      incr y [lindex $location($item) 1]
    }
    set name scan_enable_${level}_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      $item disconnect
      $item connect $net
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    set location($input) [centre_of $input]
    lappend inputs $input
    incr index
  }
  return $inputs
}

# Leaves over the loads, then levels of branches until one buffer is left
set loads {}
foreach iterm [$scan_enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    set location($iterm) [centre_of $iterm]
    lappend loads $iterm
  }
}
set reach [expr {round($leaf_reach * $dbu)}]
set level 0
set inputs [drive_groups [split_groups $loads $leaf_fanout $reach] $leaf_cell $level]
puts "Scan enable tree: [llength $loads] pins under [llength $inputs] leaf buffers"
while {[llength $inputs] > 1} {
  incr level
  set reach [expr {2 * $reach}]
  set groups [split_groups $inputs $branch_fanout $reach]
  set master [expr {[llength $groups] > 1 ? $branch_cell : $root_cell}]
  set inputs [drive_groups $groups $master $level]
  puts "Scan enable tree: level $level, [llength $inputs] buffers"
}

# A buffer below the port drives the root, so that the port's own net stays short
set inputs [drive_groups [list $inputs] $root_cell [incr level]]
set port_box [[lindex [[$block findBTerm $scan_enable_port] getBPins] 0] getBBox]
[[lindex $inputs 0] getInst] setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
  [expr {[$port_box yMin] - 4 * $dbu}]
[lindex $inputs 0] connect $scan_enable_net

# Repair may buffer the tree's nets but not shrink its buffers, which are sized for the limit with their loads
foreach inst [$block getInsts] {
  if {[string match scan_enable_*_buffer [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
