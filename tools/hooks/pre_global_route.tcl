# Leaf nets of the clocks stay below the trunk's layers; the nets above them and the macros' clock nets stay on them
set_net_routing -layers $clock_leaf_layers $clock_leaf_nets
set_net_routing -layers $clock_trunk_layers $clock_trunk_nets
set_net_routing -layers $clock_trunk_layers $macro_clock_nets
