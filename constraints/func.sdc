# Functional mode

set core_period 1111
set register_period 5000
source [file join [file dirname [info script]] clocks.tcl]

# Scan enable low: the clock gates follow their enables and the macros' chip enables follow the logic
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] grade.tcl]

# Nothing outside drives or samples the scan ports in this mode, so they keep the whole period of their chain's clock
set scan_budget 0
source [file join [file dirname [info script]] ports.tcl]
