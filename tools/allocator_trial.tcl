# Trial synthesis of the tag allocator alone, for the cost of its target select and count loop

# Output folder, number of targets, then the RTL files
set top rvst_tag_alloc
set out [lindex $argv 0]
set targets [lindex $argv 1]
set sources [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set liberty_dir $platform/lib/NLDM
file mkdir $out

set_thread_count 3

# Libraries, layout estimate and cells as in the block's synthesis
foreach flavour {LVT RVT SLVT} {
  read_liberty [lsort [glob -directory $liberty_dir "asap7sc7p5t_*_${flavour}_SS_nldm_\[0-9\]*.lib*"]]
}
read_liberty $liberty_dir/fakeram_256x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef]
read_lef -library $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

set_layout_estimate -figures {derate 0.05}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Design
read_rtl -top $top -parameter NUM_TARGETS=$targets $sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_gates -where_needed
foreach cell [get_cells -hierarchical *] {
  set library_cell [get_property $cell liberty_cell]
  if {$library_cell ne "" && [string match ICG* [get_name $library_cell]]} {
    set_dont_touch $cell
  }
}

read_sdc -read_dir constraints scripts/allocator_trial.sdc
set_clock_latency 0 [all_clocks]

synthesize

report_results > $out/results.txt
report_cell_usage > $out/cells.txt

# Logic in front of a group of registers and clock gates: its gates and their area, and the worst path into them
proc measure {name patterns} {
  global out
  set registers {}
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} {
      error "no register matches $pattern"
    }
    lappend registers {*}$found
  }
  set ends {}
  foreach register $registers {
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
      if {![get_property $pin is_register_clock]} {
        lappend ends $pin
      }
    }
  }
  set gates 0
  set area 0.0
  foreach cell [get_fanin -to $ends -only_cells] {
    if {[regexp {^(DFF|SDF|ICG|fakeram)} [get_property $cell ref_name]]} {
      continue
    }
    incr gates
    set area [expr {$area + [get_property $cell area]}]
  }
  report_checks -to $ends -as_given > $out/$name.path.txt
  set channel [open $out/$name.path.txt]
  set report [read $channel]
  close $channel
  if {![regexp {(-?[0-9.]+)\s+arrival at} $report -> arrival]
      || ![regexp {(-?[0-9.]+)\s+slack \(} $report -> slack]} {
    error "no arrival or slack in $out/$name.path.txt"
  }
  return [format "%-8s %8d %8d %10.1f %9.1f %9.1f" $name [llength $registers] $gates $area $arrival $slack]
}

# The select ends at the chosen target's registers. The loop ends at each target's count, available flag and
# the count's clock gate.
set table [open $out/allocator.txt w]
puts $table "targets $targets"
puts $table [format "%-8s %8s %8s %10s %9s %9s" part end_cells gates area_um2 arrival_ps slack_ps]
puts $table [measure select {chosen_available* chosen_head* chosen_base* chosen_end* chosen_in_use* chosen_depth*}]
puts $table [measure loop {g_target*.stored_count* g_target*.stored_available* g_target*.u_count_gate.*}]
close $table
