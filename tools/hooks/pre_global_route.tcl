# Leaf nets of the clocks stay below the trunk's layers, and the macros' clock nets on them
set_net_routing -layers $clock_leaf_layers $clock_leaf_nets
set_net_routing -layers $clock_trunk_layers $macro_clock_nets
