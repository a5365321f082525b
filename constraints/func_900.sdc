# Functional mode at 900 MHz, for the power of the 1.0 GHz layout at the slower clock

set slower_grade_period 1111
source [file join [file dirname [info script]] func.sdc]
