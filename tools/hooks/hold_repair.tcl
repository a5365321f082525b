# Hold repair on the ends that miss the margin. Without -hold_missed_only the repair also pads ends that meet
# it narrowly, which took 2,500 of 4,400 delay cells at ends with 4 to 16 ps of hold slack before repair.
repair_timing -hold -hold_margin $hold_repair_margin -setup_margin $hold_setup_margin -hold_missed_only
