# Worst setup and hold slack of the hand-off netlist, SPEF and one resolved SDC, with the kit's Liberty alone

source flow/settings.tcl
source flow/backend_settings.tcl
set corner $::env(HANDOFF_CORNER)
set libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# Path objects die with the next search, so their names are taken before the slack is asked for
foreach {check delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    error "no $check path is timed"
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [worst_slack -$delay]
  puts [format "Worst %s slack: %.2f ps, %s to %s" $check $slack $start $end]
}

# Every register of the block captures on the rising edge, so one whose clock pin sees no rising edge is untimed
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || [string match -nocase *inf $arrival]} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "Unclocked registers: [llength $unclocked]"
foreach pin [lrange $unclocked 0 9] {
  puts "  $pin"
}

report_checks -path_delay max -digits 2 -format full_clock_expanded
report_checks -path_delay min -digits 2 -format full_clock_expanded
