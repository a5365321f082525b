# Port constraints of both modes, by interface

set virtqueue_inputs [get_ports {vq_req_valid vq_req_last vq_req_data vq_cpl_ready}]
set virtqueue_outputs [get_ports {vq_req_ready vq_cpl_valid vq_cpl_last vq_cpl_data}]
set port_layer_inputs [get_ports {pl_cmd_ready pl_rsp_valid pl_rsp_last pl_rsp_target pl_rsp_data
  pl_seg_req_valid pl_seg_req_tag pl_seg_req_index pl_seg_rsp_ready}]
set port_layer_outputs [get_ports {pl_cmd_valid pl_cmd_last pl_cmd_target pl_cmd_tag pl_cmd_data
  pl_rsp_ready pl_seg_req_ready pl_seg_rsp_valid pl_seg_rsp_data}]
set register_inputs [get_ports {reg_req reg_write reg_addr reg_wdata}]
set register_outputs [get_ports {reg_ack reg_rdata}]
set resets [get_ports {rst_n reg_rst_n}]

# Chains 0 to 18 shift on clk and chain 19 on reg_clk
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set register_scan_inputs [get_ports {scan_in[19]}]
set register_scan_outputs [get_ports {scan_out[19]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $virtqueue_outputs
set_load 10 $port_layer_outputs
set_load 5 $register_outputs
set_load 10 [concat $core_scan_outputs $register_scan_outputs]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Virtqueue streams
set_input_delay {*}$core_outside -max 500 $virtqueue_inputs
set_input_delay {*}$core_outside -min 0 $virtqueue_inputs
set_output_delay {*}$core_outside -max 500 $virtqueue_outputs
set_output_delay {*}$core_outside -min 0 $virtqueue_outputs

# Port layer
set_input_delay {*}$core_outside -max 720 $port_layer_inputs
set_input_delay {*}$core_outside -min 0 $port_layer_inputs
set_output_delay {*}$core_outside -max 720 $port_layer_outputs
set_output_delay {*}$core_outside -min 0 $port_layer_outputs

# Register port
set_input_delay {*}$register_outside -max 2500 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 2500 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# Scan
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$register_outside -max $scan_budget $register_scan_inputs
set_input_delay {*}$register_outside -min 0 $register_scan_inputs
set_output_delay {*}$register_outside -max $scan_budget $register_scan_outputs
set_output_delay {*}$register_outside -min 0 $register_scan_outputs

# Resets
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$register_outside 0 [get_ports reg_rst_n]

# rst_n and reg_rst_n are asynchronous and each enters the reset synchronizer of its own clock, so each keeps the
# crossings' bound to that synchronizer and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
