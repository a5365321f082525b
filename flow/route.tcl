source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl

read_db $results/grt.odb
set ::clock_tree_built 1
read_sdc $constraints
source $wire_rc_script
foreach {layer resistance} $mesh_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_trunk_layers

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $signal_bottom_layer \
  -top_routing_layer $signal_top_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "Router violations: $violations"
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}
report_wire_length -summary -detailed_route

write_db $results/route.odb
