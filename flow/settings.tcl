# Layout settings of rundu_vst, by stage

# Inputs and results
set design rundu_vst
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/rundu_vst.v"}]
set constraints [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
set results [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set reports $results/reports

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set threshold_flavours {L R SL}
set cell_lefs {}
foreach flavour $threshold_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}
set slow_libs {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach flavour $threshold_flavours {
    lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]
  }
}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set wire_rc_script $platform_dir/setRC.tcl

# Wire estimates before routing, in ohm and fF per um as Liberty's units give them. The kit's values are fitted
# to other designs. These come from the sign-off's extraction of release 1.4's routed layout, per layer by
# routed length, over 45,467 nets (run 26): the kit's read M3's capacitance 26% high, M5's 14% high and M7's
# 11% low, and M2's resistance 56% high. The vias keep the kit's values, which the fit gave within 3%.
set estimate_layer_rc {
  M2 {2.96909e-02 1.85749e-01}
  M3 {3.12867e-02 1.21781e-01}
  M4 {1.80217e-02 1.77411e-01}
  M5 {1.89969e-02 1.51169e-01}
  M6 {1.18756e-02 1.69034e-01}
  M7 {1.25135e-02 1.65959e-01}
}
set estimate_signal_rc {2.44250e-02 1.61706e-01}
set estimate_clock_rc {4.35524e-02 1.32654e-01}

proc set_estimate_rc {} {
  global wire_rc_script estimate_layer_rc estimate_signal_rc estimate_clock_rc
  source $wire_rc_script
  dict for {layer values} $estimate_layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
  }
  set_wire_rc -signal -resistance [lindex $estimate_signal_rc 0] -capacitance [lindex $estimate_signal_rc 1]
  set_wire_rc -clock -resistance [lindex $estimate_clock_rc 0] -capacitance [lindex $estimate_clock_rc 1]
}

# Fractional drive strengths crowd the pins, and SLVT stays for repair after the clock tree
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}

# Floorplan: outline, fixed at RTL freeze from the synthesis of commit e74ac1a (6,694.6 um2 of cells)
# The height is a whole number of row pairs (2.16 um), so that the north macros' pins meet the M4 tracks.
set core_utilization 0.53
set core_aspect 1.5
set core_width 288.576
set core_height 192.240

# Floorplan: macros; the south row shares its spare width among its channels
set macro_channel 10.0
set macro_halo 2.0
set row_min_width 14.0
set tap_distance 25.0
set segment_bank_pattern {^u_store\..*seg}
set context_bank_pattern {^u_store\..*(ctx|context)}
set ncq_table_pattern {^u_store\..*ncq}
set free_list_pattern {^u_alloc\.}
set sense_bank_pattern {^u_matcher\.}

# Floorplan: pins
set north_register_pins {reg_*}
set north_clock_pins {clk rst_n reg_clk reg_rst_n}
set trunk_layer_pins {clk reg_clk}
set north_scan_pins {scan_*}
set side_pin_layers {M4 M6}
set north_pin_layers {M5 M7}
set north_pin_pitch 0.15

# Floorplan: pin spans. Each interface's ports in their order along the edge, south to north or west to east:
# the control bits, then each bus from bit 0.
set pin_interfaces {
  vq_req {vq_req_valid vq_req_ready vq_req_last vq_req_data}
  vq_cpl {vq_cpl_valid vq_cpl_ready vq_cpl_last vq_cpl_data}
  pl_seg_req {pl_seg_req_valid pl_seg_req_ready pl_seg_req_tag pl_seg_req_index}
  pl_seg_rsp {pl_seg_rsp_valid pl_seg_rsp_ready pl_seg_rsp_data}
  pl_cmd {pl_cmd_valid pl_cmd_ready pl_cmd_last pl_cmd_target pl_cmd_tag pl_cmd_data}
  pl_rsp {pl_rsp_valid pl_rsp_ready pl_rsp_last pl_rsp_target pl_rsp_data}
  register {reg_req reg_write reg_ack reg_addr reg_wdata reg_rdata}
  scan {scan_en scan_in scan_out}
}
set pin_span_gap 1.0

# Power grid
set power_net VDD
set ground_net VSS
set supply_pin_layers {M8 M9}

# Second mesh straps beside the pin straps, as wide as 1 um of spacing to both neighbours allows
set mesh_second_width 1.4
set mesh_second_offset 2.7
set power_layers {M8 M9}
set mesh_resistance {M8 8.4e-3 M9 8.9e-3}

# Routing: M1 carries the rails and cell pins, so signal wires start on M2
set signal_bottom_layer M2
set signal_top_layer M7

# Placement
set place_density 0.50

# The port layer's registers stay within this distance of the east edge, over the span of its pins and a margin,
# and take the SLVT scan flop. At 1.000 ns its paths leave 280 ps inside the block, and the placer had put its
# input buffer 144 um from the pins.
set port_region_ports {pl_*}
set port_region_width 16.0
set port_region_margin 20.0
set port_flop_cell SDFHx2_ASAP7_75t_SL

# Spare cells for metal-only changes, in clusters of the cells below, each with its own tie cell. Every logic
# cell has a spare of each function within the reach, measured between cell centres along x and y. A cluster
# serves at most the load in logic cells, so that clusters stand closer together where the logic is denser, and
# clusters beyond those that the reach needs shorten the longest reach. The plan derives the reach, the load, the
# count and the mix.
set spare_cluster_cells {
  inverter INVx2_ASAP7_75t_L
  inverter INVx2_ASAP7_75t_L
  buffer BUFx4_ASAP7_75t_L
  nand NAND2x2_ASAP7_75t_L
  nor NOR2x2_ASAP7_75t_L
  and_or_invert AOI21x1_ASAP7_75t_L
  or_and_invert OAI21x1_ASAP7_75t_L
  xor XOR2x1_ASAP7_75t_L
  and_or AO22x1_ASAP7_75t_L
  flop SDFHx2_ASAP7_75t_L
  clock_gate ICGx1_ASAP7_75t_R
}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_clock_port clk
set spare_reach 20.0
set spare_cluster_load 1000
set spare_cluster_count 86

# A cluster's cells spread up to this far from its centre once legalized
set spare_spread 3.0

# Spares are the only cells whose source is USER. The flow finds them by that property, which the DEF keeps.
proc is_spare {inst} {
  return [expr {[$inst getSourceType] eq "USER"}]
}

# Every scan flop is placed as this cell. The x1 scan flop in RVT passes the 100 ps limit beyond about 6 fF at SS,
# and since SDF* is barred from sizing, placement could only buffer behind it. The LVT x2 flop drives 14 fF within
# the limit and keeps the x1's clock pin and power, where x4 cost 5 mW more (run 15).
set scan_flop_cell SDFHx2_ASAP7_75t_L

set scan_chain_count 20
set scan_chain_limit 800
set scan_register_chain 19
set scan_register_clock reg_clk
set scan_core_clock clk
set scan_enable_port scan_en
set sync_first_stage_pattern {\.first_stage(\[[0-9]+\])*(\$|$)}
