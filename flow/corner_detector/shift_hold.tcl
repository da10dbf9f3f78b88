# Top level hold repair in scan shift

# Sign-off times shift as a mode of its own, where test_mode opens the AXI clock gate and the AXI ports count
# from the core clock; func repair leaves those port paths a few picoseconds short of hold.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/../lib/stage_report.tcl
load_clocked_stage 4_2_cts 0
estimate_parasitics -placement
report_stage reports/4_3_shift_before

# Pad the short paths at both corners, and place the new cells
repair_timing -hold -hold_margin 0.05
detailed_placement
global_connect
check_placement
estimate_parasitics -placement

report_stage reports/4_3_shift
save_stage 4_3_shift

check_fanout_limit 8
check_top_supplies
finish_checks
