source flow/settings.tcl

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $results/floorplan.odb
read_sdc $constraints
set_estimate_rc
set_dont_use $dont_use_cells

# Repair chooses from every buffer that is not barred. With the pruned choice, long data nets got a BUFx2 or BUFx3
# every 24 um of their span. The setting is kept in the database, so the later stages' repairs follow it.
set_opt_config -disable_buffer_pruning 1

set_routing_layers -signal $signal_bottom_layer-$signal_top_layer

source flow/scan_swap.tcl

# One cell for every scan flop
set scan_flop_master [[ord::get_db] findMaster $scan_flop_cell]
if {$scan_flop_master eq "NULL"} {
  error "scan flop cell $scan_flop_cell is not in the libraries"
}
set resized_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getMaster] ne $scan_flop_master} {
    $inst swapMaster $scan_flop_master
    incr resized_flops
  }
}
puts "Scan flops made $scan_flop_cell: $resized_flops"
global_connect

source flow/port_region.tcl

# First placement for the scan order, with the pins left free
global_placement -skip_io -density $place_density
source flow/scan_stitch.tcl
place_pins -hor_layers $side_pin_layers -ver_layers $north_pin_layers -exclude bottom:*

# scan_en gets a tree planned by location after this placement, so the placer's own repair leaves its net alone
set_dont_touch [get_nets -of_objects [get_ports $scan_enable_port]]
global_placement -timing_driven -density $place_density
source flow/scan_enable_tree.tcl

# Buffer trees for high-fanout nets. scan_en is constant in both modes, which would hide its tree and the logic
# that it feeds from repair, so repair sees it free.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design
source flow/spares.tcl
detailed_placement

# Spares stay where this legalization put them, through every later stage
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_spare $inst]} {
    $inst setPlacementStatus FIRM
  }
}
improve_placement
optimize_mirroring

# Legalization moves cells, so the limits are repaired again on the legal places
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

# The scan enable's tree, its planned buffers and those that repair added to it, stays as it is from here on,
# since timing repair after the clock tree would resize and rebuffer it for slack that a constant net does not
# have. Buffers of the logic that scan_en feeds stay free.
set nets [list [get_nets -of_objects [get_ports $scan_enable_port]]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set_dont_touch $net
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[string match BUF* [get_property $cell ref_name]] && ![dict exists $earlier_buffers $name]} {
      set_dont_touch $cell
      lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
}
detailed_placement
global_connect
check_placement -verbose

# Placed timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $reports/place_timing.rpt
report_tns -digits 1 >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 \
  >> $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
