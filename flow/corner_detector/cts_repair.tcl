# Top level repair behind the clock tree

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/../lib/stage_report.tcl
load_stage $::env(BUILD)/4_1_tree.odb

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
set_dont_use $::env(DONT_USE_CELLS)

# Keep the trunk, the heads, the delays and the branches as built and balanced
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}

# Free scan_en, so that hold repair also pads the shift paths into SCD, which func holds off
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_stage reports/4_1_tree

# Repair setup, then hold at both corners
repair_design -slew_margin 20
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1
detailed_placement
global_connect
check_placement
estimate_parasitics -placement

report_stage reports/4_2_cts
save_stage 4_2_cts

check_fanout_limit 8
check_top_supplies
finish_checks
