# Routed timing on the flow's extraction

source flow/$::env(LEVEL)/setup.tcl
source flow/lib/stage_report.tcl

# Time the routed layout with the flow's constraints, test inputs held as in sign-off's func mode
load_stage $::env(STAGE)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# Extract as the flow does, and write the figures
file mkdir $::env(BUILD)
extract_wires $::env(BUILD)/routed.spef
report_stage routed
