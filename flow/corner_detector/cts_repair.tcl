# Top level repair behind the clock tree

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/../lib/stage_report.tcl

# Read the constraints again, so that the port budgets count from the tree's mean arrival. Free scan_en, so
# that hold repair also pads the shift paths into SCD, which func holds off.
load_clocked_stage 4_1_tree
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
