# Clocks of both modes, from the periods that the mode sets

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register clock
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# Crossings between clk and reg_clk, bounded in both modes by one functional core cycle
set crossing_bound 1000

# The clocks are asynchronous. Each path from reg_clk to clk enters a two-flop synchronizer or is a register
# word that stays still until the synchronized request is seen, so it keeps a bound and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Likewise each path from clk to reg_clk enters a synchronizer or is read data that stays still until reg_clk
# loads it a cycle after the synchronized acknowledge.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
