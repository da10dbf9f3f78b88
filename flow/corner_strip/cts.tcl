# Strip partition clock tree

source flow/corner_strip/setup.tcl
source flow/lib/checks.tcl
source flow/lib/stage_report.tcl

load_stage $::env(BUILD)/placed.odb
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use

# Build the tree, with no cluster above the fanout limit of 8
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_balance $::env(BUILD)/cts_clock.txt

# Repair setup, then hold at both corners in func and in shift
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
repair_shift_hold $hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts
save_stage cts

# Hold every net, the tree's and scan_en's too, to the fanout limit
check_fanout_limit 8
check_supplies {VDD VSS}
finish_checks
