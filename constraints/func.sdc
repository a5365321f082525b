# Functional mode

# The 1.0 GHz grade, or the period that the 900 MHz power run sets first
set core_period [expr {[info exists slower_grade_period] ? $slower_grade_period : 1000}]
set register_period 5000
source [file join [file dirname [info script]] clocks.tcl]

# Scan enable low: the clock gates follow their enables and the macros' chip enables follow the logic
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] grade.tcl]

# Nothing outside drives or samples the scan ports in this mode. We still give them the virtqueue streams'
# budget, so that their paths stay timed and bounded.
set scan_budget 500
source [file join [file dirname [info script]] ports.tcl]
