# Scan shift mode

set core_period 10000
set register_period 10000
source [file join [file dirname [info script]] clocks.tcl]

# Scan enable high: every clock gate is open, the chains shift and the macros' chip enables are held low
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] grade.tcl]

# The tester takes 4 ns of the 10 ns shift cycle on each side, which leaves 6 ns for a chain end's wire across the die
set scan_budget 4000
source [file join [file dirname [info script]] ports.tcl]
