# Lane ports

# Drivers and loads
# The top drives the clock pin from the last sg13g2_buf_16 of its trunk.
# Sign-off takes mid-size drivers only, so the pin is driven by the
# strongest of those, which gives a slower clock edge than the trunk's.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_load 0.020 [all_outputs]

# Port groups
set dealer_inputs [get_ports {gate_wen gate_waddr* gate_wdata* gate_commit gate_line* gate_column* gate_new_line}]
set cosine_inputs [get_ports {cos_req_ready cos_rsp_valid cos_rsp_data*}]
set cosine_outputs [get_ports {cos_req_valid cos_req_addr*}]
set config_inputs [get_ports cfg_*]
set bist_inputs [get_ports bist_start]
set bist_outputs [get_ports {bist_done bist_fail*}]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set spine_inputs [concat $dealer_inputs $cosine_inputs [get_ports res_ready] $config_inputs $bist_inputs $test_inputs]
set spine_outputs [concat [get_ports gate_release] $cosine_outputs [get_ports {res_valid res_data*}] $bist_outputs [get_ports scan_out*]]

# Budgets from the mean clock arrival at the port registers
set outside [at_mean_arrival clk]
if {$lane_mode eq "shift"} {
  set_input_delay {*}$outside -max 12.0 [concat $spine_inputs [get_ports rst_n]]
  set_input_delay {*}$outside -min 0.0 [concat $spine_inputs [get_ports rst_n]]
  set_output_delay {*}$outside -max 12.0 [concat $spine_outputs [get_ports lane_busy]]
  set_output_delay {*}$outside -min 0.0 [concat $spine_outputs [get_ports lane_busy]]
} else {
  # Spine interfaces
  set_input_delay {*}$outside -max 1.5 $spine_inputs
  set_input_delay {*}$outside -min 0.0 $spine_inputs
  set_output_delay {*}$outside -max 1.5 $spine_outputs
  set_output_delay {*}$outside -min 0.0 $spine_outputs

  # Reset register next to the clock root
  set_input_delay {*}$outside -max 2.5 [get_ports rst_n]
  set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

  # Root clock gate enable
  set_output_delay {*}$outside -max 5.5 [get_ports lane_busy]
  set_output_delay {*}$outside -min 0.0 [get_ports lane_busy]
}
