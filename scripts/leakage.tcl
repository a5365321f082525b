# Leakage of every cell of a final netlist at one corner, one line an instance

set corner $::env(LEAKAGE_CORNER)
set final_netlist $::env(LEAKAGE_NETLIST)
set report_path $::env(LEAKAGE_REPORT)
source [file join [file dirname [info script]] .. flow settings.tcl]

# The slow Liberty of every threshold flavour as the layout reads it, or its twin at the corner asked for.
# The macros have a single typical view, which serves every corner.
set libraries {}
foreach lib $slow_libs {
  set twin [string map [list _SS_ _${corner}_] $lib]
  if {![file exists $twin]} {
    error "no $corner twin of [file tail $lib]"
  }
  lappend libraries $twin
}
foreach lib $macro_libs {
  if {![file exists $lib]} {
    error "no Liberty view $lib"
  }
  lappend libraries $lib
}
if {![file exists $final_netlist]} {
  error "no netlist $final_netlist"
}

set report [open $report_path w]
foreach lib $libraries {
  puts $report "liberty $lib"
  read_liberty $lib
}
read_verilog $final_netlist
link_design $design

# Leakage is the third figure of an instance's power, in watts
set scene [sta::cmd_scene]
foreach instance [get_cells *] {
  set power [sta::instance_power $instance $scene]
  puts $report "instance [get_full_name $instance] [get_property $instance ref_name] [lindex $power 2]"
}
puts $report "end"
close $report
