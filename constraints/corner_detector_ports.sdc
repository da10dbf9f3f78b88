# Corner detector ports

# Model the drivers and loads outside
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival $axi_port_clock]

# Budget the scored events and the AXI phase
set score_inputs [get_ports {score_ready axi_phase}]
set score_outputs [get_ports {score_valid score_data*}]
set_input_delay {*}$core_edge -max $score_budget $score_inputs
set_input_delay {*}$core_edge -min 0.0 $score_inputs
set_output_delay {*}$core_edge -max $score_budget $score_outputs
set_output_delay {*}$core_edge -min 0.0 $score_outputs

# Budget the AXI4-Lite port
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
  s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
  s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi_edge -max $axi_budget $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max $axi_budget $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

# Budget the scan chains
set_input_delay {*}$core_edge -max $scan_budget [get_ports {scan_in*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in*}]
set_output_delay {*}$core_edge -max $scan_budget [get_ports {scan_out*}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out*}]

# Bound the asynchronous resets
set reset_inputs [get_ports {rst_n axi_rst_n}]

# Start each reset at its domain's edge with no delay, so that its paths are constrained; the bound below
# replaces their setup check.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock $axi_port_clock 0.0 [get_ports axi_rst_n]

# Both resets change at any time, so bound their paths instead of timing them against a clock: to the first
# stage of reset_sync in func, and through its bypass to the registers' clears in shift.
set_max_delay -ignore_clock_latency -from $reset_inputs $reset_bound

# A synchronizer stage has no hold relation with an asynchronous pin, so drop the hold check.
set_false_path -hold -from $reset_inputs
