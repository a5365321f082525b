# Metal-only ECO, second step: the changed nets routed in a session of their own. Every other net near them
# becomes special, with its wires as special wires, so that the router can neither move nor reroute it; nets
# far from the change are set aside whole. Only the changed nets' wiring is taken back into the layout.

source flow/settings.tcl

file mkdir $reports
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results/patched.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set changed {}
set channel [open $results/changed_nets.txt]
foreach name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the patched layout"
  }
  dict set changed $name $net
}
close $channel

# The window: the box round every changed net's cells, and a margin wider than any detour the router takes
set margin [expr {[$block getDbUnitsPerMicron] * 10}]
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
}
set x_min [expr {$x_min - $margin}]
set y_min [expr {$y_min - $margin}]
set x_max [expr {$x_max + $margin}]
set y_max [expr {$y_max + $margin}]

# Held nets: wires inside the window become special wires, the rest goes
set held 0
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    continue
  }
  set boxes {}
  set inside 0
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      lappend boxes [list via $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}]]
    } else {
      lappend boxes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    if {!$inside && [$shape xMax] >= $x_min && [$shape xMin] <= $x_max && [$shape yMax] >= $y_min &&
        [$shape yMin] <= $y_max} {
      set inside 1
    }
  }
  if {$inside} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
      if {[lindex $box 0] eq "via"} {
        odb::dbSBox_create $swire [lindex $box 1] [lindex $box 2] [lindex $box 3] NONE
      } else {
        odb::dbSBox_create $swire {*}[lrange $box 1 end] NONE
      }
    }
    incr shapes [llength $boxes]
    incr held
  }
  odb::dbWire_destroy $wire
}
puts "ECO: $held nets held as special wiring ($shapes shapes), [dict size $changed] nets to route"

set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
global_route -congestion_report_file $reports/eco_metal_congestion.rpt
detailed_route -output_drc $reports/eco_metal_drc.rpt -bottom_routing_layer $signal_bottom_layer \
  -top_routing_layer $signal_top_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "Router violations (metal-only ECO): $violations"
if {$violations > 0} {
  error "the router left $violations violations, see $reports/eco_metal_drc.rpt"
}

# Wires set aside are unseen by the router, so a changed net must stay inside the window
set outside {}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape xMin] < $x_min || [$shape xMax] > $x_max || [$shape yMin] < $y_min || [$shape yMax] > $y_max} {
      lappend outside $name
      break
    }
  }
}
if {[llength $outside]} {
  error "[llength $outside] changed nets leave the window of held wiring, such as [lrange $outside 0 4]"
}
write_def $results/changed_routed.def
