# Second straps of the M8 and M9 mesh. The grid generator makes one set on each layer, whose straps are the
# block's supply pins and run 9 nm past the die, as pins may. Beside each strap lies a second one of the same net, 1.4 um wide and 2.7 um off its
# centre, 1 um from its neighbours as the kit's wide-metal spacing asks, and ends at the die. It joins the
# straps that cross it and the M7 straps below, with via arrays made like the generator's own, and is no pin.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set second_width [expr {round($mesh_second_width * $dbu)}]
set second_offset [expr {round($mesh_second_offset * $dbu)}]

# Straps of a net on a layer, as boxes, and the net's routed special wire
proc mesh_straps {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name && [$box getWireShapeType] eq "STRIPE"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# A via array of the generator's kind for a crossing of the given size, made once for each size
proc mesh_via {template_name rows cols} {
  set block [ord::get_db_block]
  set name ${template_name}_${rows}_${cols}_second
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set template [$block findVia $template_name]
  if {$template eq "NULL"} {
    error "the grid has no via $template_name to copy"
  }
  set params [$template getViaParams]
  $params setNumCutRows $rows
  $params setNumCutCols $cols
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$template getViaGenerateRule]
  $via setViaParams $params
  return $via
}

# Cuts that fit across a span, with the generator's enclosures
proc cut_count {span template_name axis} {
  set params [[[ord::get_db_block] findVia $template_name] getViaParams]
  if {$axis eq "x"} {
    set enclosure [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
    set cut [$params getXCutSize]
    set spacing [$params getXCutSpacing]
  } else {
    set enclosure [expr {max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
    set cut [$params getYCutSize]
    set spacing [$params getYCutSpacing]
  }
  return [expr {($span - 2 * $enclosure + $spacing) / ($cut + $spacing)}]
}

# Via templates, one of each kind that the generator made
proc via_template {prefix} {
  foreach via [[ord::get_db_block] getVias] {
    if {[string match ${prefix}_* [$via getName]] && ![string match *_second [$via getName]]} {
      return [$via getName]
    }
  }
  error "the grid has no via named $prefix"
}
set upper_template [via_template via8_9]
set lower_template [via_template via7_8]

set added_straps 0
set added_vias 0
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set horizontal [mesh_straps $net M8]
  set vertical [mesh_straps $net M9]
  set lower [mesh_straps $net M7]

  # New straps inside the die, beside the old ones
  set new_horizontal {}
  foreach box $horizontal {
    lassign $box x0 y0 x1 y1
    set centre [expr {($y0 + $y1) / 2 + $second_offset}]
    set low [expr {$centre - $second_width / 2}]
    set high [expr {$centre + $second_width / 2}]
    if {$low >= [$die yMin] && $high <= [$die yMax]} {
      lappend new_horizontal [list [expr {max($x0, [$die xMin])}] $low [expr {min($x1, [$die xMax])}] $high]
    }
  }
  set new_vertical {}
  foreach box $vertical {
    lassign $box x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2 + $second_offset}]
    set low [expr {$centre - $second_width / 2}]
    set high [expr {$centre + $second_width / 2}]
    if {$low >= [$die xMin] && $high <= [$die xMax]} {
      lappend new_vertical [list $low [expr {max($y0, [$die yMin])}] $high [expr {min($y1, [$die yMax])}]]
    }
  }
  foreach box $new_horizontal {
    odb::dbSBox_create $swire [$tech findLayer M8] {*}$box STRIPE
    incr added_straps
  }
  foreach box $new_vertical {
    odb::dbSBox_create $swire [$tech findLayer M9] {*}$box STRIPE
    incr added_straps
  }

  # Vias at every crossing that involves a new strap
  set crossings {}
  foreach h $new_horizontal {
    foreach v [concat $vertical $new_vertical] {
      lappend crossings [list $h $v]
    }
  }
  foreach h $horizontal {
    foreach v $new_vertical {
      lappend crossings [list $h $v]
    }
  }
  foreach pair $crossings {
    lassign [lindex $pair 0] hx0 hy0 hx1 hy1
    lassign [lindex $pair 1] vx0 vy0 vx1 vy1
    set width [expr {$vx1 - $vx0}]
    set height [expr {$hy1 - $hy0}]
    set via [mesh_via $upper_template [cut_count $height $upper_template y] [cut_count $width $upper_template x]]
    odb::dbSBox_create $swire $via [expr {($vx0 + $vx1) / 2}] [expr {($hy0 + $hy1) / 2}] STRIPE
    incr added_vias
  }
  foreach h $new_horizontal {
    lassign $h hx0 hy0 hx1 hy1
    foreach v $lower {
      lassign $v vx0 vy0 vx1 vy1
      if {$vx1 <= $hx0 || $vx0 >= $hx1 || $vy1 <= $hy0 || $vy0 >= $hy1} {
        continue
      }
      set via [mesh_via $lower_template [cut_count [expr {$hy1 - $hy0}] $lower_template y] \
        [cut_count [expr {$vx1 - $vx0}] $lower_template x]]
      odb::dbSBox_create $swire $via [expr {($vx0 + $vx1) / 2}] [expr {($hy0 + $hy1) / 2}] STRIPE
      incr added_vias
    }
  }
}
puts "Second mesh straps: $added_straps, via arrays: $added_vias"
