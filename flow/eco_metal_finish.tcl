# Metal-only ECO, last step: the spliced layout read back, checked, and written with its netlist, abstract and
# timing

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl

file mkdir $reports
file delete -force $reports/eco_change_slack.txt $reports/eco_timing.txt
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results/spliced.def
set ::clock_tree_built 1
read_sdc $constraints
source $wire_rc_script
foreach {layer resistance} $mesh_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

proc report_corners {stage} {
  global reports
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s, %s corner: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  lappend lines [format "%s: slew misses %d, capacitance misses %d" $stage [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  set channel [open $reports/eco_timing.txt a]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}

# Timing pins by name; brackets in the names would otherwise read as patterns
proc timing_pin {inst_name pin} {
  return [get_pins [string map {[ \\[ ] \\] * \\* ? \\?} $inst_name/$pin]]
}

# The worst path of each kind and corner through the given pins, one line each
proc report_through {stage label pins} {
  global reports
  if {![llength $pins]} {
    return
  }
  set channel [open $reports/eco_change_slack.txt a]
  foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1]
      set slack [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
      puts "$stage, $corner corner, worst $kind through the $label: $slack ps"
      puts $channel "$stage | $label | $corner | $kind | $slack"
    }
  }
  close $channel
}
proc output_pins {names} {
  global block
  set pins {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [timing_pin $name [[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# The constraints pick the port budgets' reference register from the arrivals, so they are read again on the
# extracted wires
proc extract_both_corners {spef} {
  global constraints
  extract_routed $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  read_sdc $constraints
  set_propagated_clock [all_clocks]
}

# The used spares and the rewired pins, from the patch
source $::env(ECO_PATCH_TCL)
set used_spares {}
foreach use $eco_spare_uses {
  lappend used_spares [lindex $use 0]
}
set rewired_pins {}
foreach rewire $eco_rewires {
  lappend rewired_pins [timing_pin [lindex $rewire 0] [lindex $rewire 1]]
}

# Checks of the layout
check_placement -verbose -report_file_name $reports/eco_placement.rpt
set routed [design_is_routed -verbose]
if {!$routed} {
  error "the design has unrouted nets"
}
drt::check_drc -output_file $reports/eco_drc.rpt
if {[file size $reports/eco_drc.rpt] > 0} {
  error "the router's check finds violations, see $reports/eco_drc.rpt"
}
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

# Database, layout and netlist without fill and taps; extraction comes after, since it drops the router's patches
write_db $results/final.odb
write_def $results/final.def
set physical_cells {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $results/final.v

# Abstract for the chip, with obstructions on the signal layers only, as the release's abstract has them
write_abstract_lef -bloat_occupied_layers $results/final.lef
set tech [$db getTech]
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

# What the layout stream needs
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

# Timing at both corners on the extracted wires
extract_both_corners $results/final.spef
report_corners "After the ECO"
set change_pins [output_pins $used_spares]
report_through "After the ECO" "rewired pins" $rewired_pins
report_through "After the ECO" "used spares" $change_pins
foreach corner {slow fast} {
  report_checks -through $change_pins -path_delay max -corner $corner -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $reports/eco_setup_$corner.rpt
  report_checks -through $change_pins -path_delay min -corner $corner -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $reports/eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/final_hold.rpt

# Constraints as timed, and the timing views' copy without the inputs' driving cells
write_sdc $results/final.sdc
set channel [open $results/final.sdc]
set lines [split [read $channel] "\n"]
close $channel
set channel [open $results/views.sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $channel

# Misses that the change brings are fixed in the patch, with further spares or wire, not here. Rerouted nets
# keep their loads but not their old branches, so hold is checked everywhere, not only through the spares.
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  error "the ECO'd layout misses slew or capacitance limits, see $reports/eco_electrical.rpt"
}
foreach corner {slow fast} {
  if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} {
    error "the ECO'd layout misses setup or hold at the $corner corner, see $reports/final_setup.rpt and final_hold.rpt"
  }
}
