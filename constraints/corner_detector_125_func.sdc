# Corner detector, functional mode of the 125 MHz grade (release 1.2)

# Find the clock and port files, beside this one unless CONSTRAINTS_DIR names their folder
# A flow that copies this file elsewhere, as the stock flow does after synthesis, sets CONSTRAINTS_DIR.
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
} else {
  set constraints_dir [file dirname [info script]]
}

# Set the periods and budgets
set clk_period 8.0
set axi_clk_edges {1 2 5}
set axi_port_clock axi_clk
set score_budget 3.5
set axi_budget 7.8
set scan_budget [expr {0.25 * $clk_period}]
set reset_bound 4.0

# Read the clocks
source $constraints_dir/corner_detector_clocks.sdc

# Hold test_mode low, so that the synchronized resets drive the registers and the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en low, so that every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# Read the port budgets
source $constraints_dir/corner_detector_ports.sdc
