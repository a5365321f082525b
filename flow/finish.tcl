source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl

read_db $results/eco.odb
set ::clock_tree_built 1
read_sdc $constraints
source $wire_rc_script
foreach {layer resistance} $mesh_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Fill every gap in the rows
filler_placement $filler_cells
global_connect
check_placement -verbose

# Checks of the routed layout
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}
drt::check_drc -output_file $reports/final_drc.rpt
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}
report_design_area
report_cell_usage -verbose > $reports/final_cells.rpt

# Logic cells by threshold flavour
set flavour_count {}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour
  dict incr flavour_count $flavour
  incr cell_count
}
dict for {flavour count} $flavour_count {
  puts [format "Cells in %sVT: %d, %.1f %%" $flavour $count [expr {100.0 * $count / $cell_count}]]
}

# Database, layout and netlist without fill and taps
write_db $results/final.odb
write_def $results/final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $results/final.v

# Abstract for the chip. The writer closes every layer in use, M8, M9 and the threshold implants too, and its
# obstructions on M8 and M9 would cover the supply straps. We keep them on the signal layers only, and add the
# mesh's second straps below.
write_abstract_lef -bloat_occupied_layers $results/final.lef
set tech [[ord::get_db] getTech]
set signal_layers {}
for {set level 1} {$level <= [[$tech findLayer $signal_top_layer] getRoutingLevel]} {incr level} {
  lappend signal_layers [[$tech findRoutingLayer $level] getName]
}
set channel [open $results/final.lef]
set lines [split [read -nonewline $channel] "\n"]
close $channel
set abstract {}
set in_obstruction 0
set kept 1
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
    set in_obstruction 0
    set kept 1
  } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
    set kept [expr {[lindex $words 1] in $signal_layers}]
  }
  if {$kept} {
    lappend abstract $line
  }
  if {[lindex $words 0] eq "CLASS" && [lindex $words 1] eq "BLOCK" && [lsearch -regexp $lines {^\s*ORIGIN\M}] < 0} {
    lappend abstract "  ORIGIN 0 0 ;"
  }
}

source flow/abstract_straps.tcl

set channel [open $results/final.lef w]
puts $channel [join $abstract "\n"]
close $channel

# What the layout stream needs, for the merge that follows
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set channel [open $results/final.stream.json w]
puts $channel "{"
puts $channel "  \"top\": \"$design\","
puts $channel "  \"tech\": \"$layout_tech\","
puts $channel "  \"lefs\": \[\"[join $lefs {", "}]\"\],"
puts $channel "  \"gds\": \[\"[join $cell_gds {", "}]\"\],"
puts $channel "  \"without_layout\": \"$cells_without_layout\""
puts $channel "}"
close $channel

# Timing at both corners on the extracted wires of the final DEF
extract_routed $results/final.spef
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef
read_sdc $constraints
set_propagated_clock [all_clocks]
report_clock_skew -setup
report_clock_skew -hold
foreach corner {slow fast} {
  puts [format "Corner %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_checks -path_delay max -group_path_count 50 -format full_clock_expanded -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 50 -format full_clock_expanded -digits 1 > $reports/final_hold.rpt

# Constraints as timed, and a copy for the timing views without the inputs' driving cells, which the views
# would otherwise count into every arc
write_sdc $results/final.sdc
set channel [open $results/final.sdc]
set lines [split [read $channel] "\n"]
close $channel
set channel [open $results/views.sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $channel
