# Reads a mode's SDC on a netlist and writes the constraints back as the timer holds them

source flow/settings.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $design
read_sdc $::env(CHECK_MODE_SDC)
write_sdc $::env(CHECK_WRITTEN_SDC)

# The written SDC is in the timer's units, which the check needs to read limits
set written [open $::env(CHECK_WRITTEN_SDC) a]
puts $written "# time_unit_seconds [sta::unit_scale time]"
close $written
