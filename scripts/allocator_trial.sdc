# Allocator unit alone, at the core clock of functional mode

set core_period 1000
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] .. constraints grade.tcl]

# The inputs are timed from the clock edge, as if each came straight from a register. The logic in front of them
# in the block is left out, such as the store's two-way choice that drives alloc_select_target.
set unit_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_input_delay 0 -clock clk $unit_inputs
set_output_delay 0 -clock clk [all_outputs]
