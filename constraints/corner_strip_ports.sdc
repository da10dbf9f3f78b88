# Corner strip ports

# Model the drivers and loads outside
# The partition's timing views are written with VIEW_SDC=1 and no input drivers, because the abstract would
# add the driver's delay to every arc that the top then times.
if {![info exists ::env(VIEW_SDC)] || !$::env(VIEW_SDC)} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Budget messages, configuration, results and the synchronized reset
set data_inputs [get_ports {rst_n msg_valid msg_job msg_clear_valid msg_clear_x* msg_clear_y* msg_set_valid
  msg_set_x* msg_set_y* msg_event* cfg_k* cfg_threshold* res_ready}]
set data_outputs [get_ports {msg_ready res_valid res_data* clear_done}]
set_input_delay {*}$core_edge -max [lindex $input_budget 1] $data_inputs
set_input_delay {*}$core_edge -min [lindex $input_budget 0] $data_inputs
set_output_delay {*}$core_edge -max [lindex $output_budget 1] $data_outputs
set_output_delay {*}$core_edge -min [lindex $output_budget 0] $data_outputs

# Budget the scan chains
set_input_delay {*}$core_edge -max $scan_budget [get_ports {scan_in*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in*}]
set_output_delay {*}$core_edge -max $scan_budget [get_ports {scan_out*}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out*}]
