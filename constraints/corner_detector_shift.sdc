# Corner detector, scan shift

# Find the clock and port files, beside this one unless CONSTRAINTS_DIR names their folder
# A flow that copies this file elsewhere, as the stock flow does after synthesis, sets CONSTRAINTS_DIR.
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
} else {
  set constraints_dir [file dirname [info script]]
}

# Set the periods and budgets
set clk_period 40.0
set axi_clk_edges {1 2 3}
set axi_port_clock clk
set score_budget [expr {0.25 * $clk_period}]
set axi_budget [expr {0.25 * $clk_period}]
set scan_budget [expr {0.25 * $clk_period}]
set reset_bound [expr {0.25 * $clk_period}]

# Read the clocks
source $constraints_dir/corner_detector_clocks.sdc

# Hold test_mode high, so that every clock gate is open and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]

# Hold scan_en high, so that every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Read the port budgets
source $constraints_dir/corner_detector_ports.sdc
