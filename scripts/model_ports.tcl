# Port slack of the routed layout or of its timing model, under the same port constraints, one line a port

source flow/settings.tcl
source flow/backend_settings.tcl
set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_PORT_VIEW)

# Constraints of the views without their port delays, which count from a register's clock pin. Every port gets
# a delay of 0 from its clock at the port instead, so that a slack reads as the block's own share of the period.
set channel [open $::env(HANDOFF_VIEWS_SDC)]
set lines [split [read $channel] "\n"]
close $channel
set port_clocks {}
set kept {}
foreach line $lines {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> \
      direction clock port]} {
    dict set port_clocks $port [list $direction $clock]
    continue
  }

  # The model carries the derates already, and stands in a shell of its own name
  if {$view eq "model" && [regexp {^(set_timing_derate|current_design) } $line]} {
    continue
  }
  lappend kept $line
}
set constraints [file join $::env(HANDOFF_WORK) ${view}_$corner.sdc]
set channel [open $constraints w]
puts $channel [join $kept "\n"]
dict for {port relation} $port_clocks {
  lassign $relation direction clock
  puts $channel "set_${direction}_delay 0 -clock \[get_clocks {$clock}\] \[get_ports {$port}\]"
}
close $channel

# The layout with its parasitics, or the model in a shell with the same ports
if {$view eq "flat"} {
  set libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]
  foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $design
  read_spef $::env(HANDOFF_SPEF)
} else {
  read_liberty $::env(HANDOFF_MODEL)
  set declarations {}
  set ports {}
  foreach port [get_lib_pins -of_objects [get_lib_cells */$design]] {
    if {[$port is_bus_bit]} {
      continue
    }
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
      set width [llength [get_lib_pins */$design/$name\[*\]]]
      set range "\[[expr {$width - 1}]:0\] "
    }
    lappend ports $name
    lappend declarations "  [get_property $port direction] $range$name;"
  }
  set shell [file join $::env(HANDOFF_WORK) shell_$corner.v]
  set channel [open $shell w]
  puts $channel "module ${design}_shell([join $ports {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $design block([join [lmap name $ports {string cat . $name ( $name )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $shell
  link_design ${design}_shell
}
read_sdc $constraints
set_propagated_clock [all_clocks]

# Worst setup and hold slack at every constrained port, in ps
set channel [open $::env(HANDOFF_PORT_TABLE) w]
puts $channel "# port direction setup_ps hold_ps ($view, $corner)"
dict for {port relation} $port_clocks {
  set setup [get_property [get_ports $port] slack_max]
  set hold [get_property [get_ports $port] slack_min]
  puts $channel "$port [lindex $relation 0] $setup $hold"
}
close $channel
