# Hold cells of a final layout and the hold paths through them, in one mode at both corners

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl

set output_dir $::env(HOLD_OUTPUT)
set mode $::env(HOLD_MODE)
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_spef -corner slow $::env(HOLD_SPEF)
read_spef -corner fast $::env(HOLD_SPEF)
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# Hold cells as the cell count names them: repair's hold buffers and every delay cell
set block [ord::get_db_block]
set hold_names {}
set hold_outputs {}
set channel [open $output_dir/cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^hold[0-9]+$} $name] && ![regexp {^HB[0-9]} $master]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$output_net getBTerms] {
    lappend loads [$bterm getName]
  }
  puts $channel [join [list $name $master [$input_net getName] [$output_net getName] {*}$loads] "\t"]
  lappend hold_names $name
  lappend hold_outputs [get_pins $name/Y]
}
close $channel
puts "Hold cells: [llength $hold_outputs]"
if {![llength $hold_outputs]} {
  error "no hold cell in the layout"
}

# The worst hold path through any hold cell to each endpoint, at each corner
foreach corner {fast slow} {
  report_checks -path_delay min -through $hold_outputs -corner $corner -format json -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint > $output_dir/${mode}_$corner.json
}

# A hold cell on a side branch of an endpoint, whose worst path runs through another hold cell, is on none of these
# paths. Each such cell gets the worst path through itself, one JSON document a cell.
set on_paths {}
foreach corner {fast slow} {
  set channel [open $output_dir/${mode}_$corner.json]
  foreach {match instance} [regexp -all -inline {"instance": "([^"]*)"} [read $channel]] {
    dict set on_paths $instance 1
  }
  close $channel
}
set side_cells {}
set untimed 0
foreach name $hold_names {
  if {[dict exists $on_paths $name]} {
    continue
  }
  if {[get_property [get_pins $name/Y] slack_min] eq "INF"} {
    incr untimed
  } else {
    lappend side_cells $name
  }
}
puts "Hold cells on side branches: [llength $side_cells], on no timed path in this mode: $untimed"
foreach corner {fast slow} {
  close [open $output_dir/${mode}_${corner}_side.json w]
  foreach name $side_cells {
    report_checks -path_delay min -through [get_pins $name/Y] -corner $corner -format json \
      >> $output_dir/${mode}_${corner}_side.json
  }
}

# The margin that hold repair keeps, to weigh each side cell by
set channel [open $output_dir/hold_margin.txt w]
puts $channel $hold_margin
close $channel
