# Top level detailed route

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/../lib/stage_report.tcl
load_stage $::env(BUILD)/5_1_grt.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
set reports $::env(BUILD)/reports

# Route along the guides; the router cures antennas as it ends
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
save_stage 5_2_route

# Repair what antennas are left and route again, twice at most
for {set round 1} {$round <= 2} {incr round} {
  set antennas [check_antennas -report_file $reports/5_2_route_antennas.txt]
  puts "route: $antennas antenna violations after round $round"
  if {!$antennas} {
    break
  }
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
  save_stage 5_2_route
}

# Extract the wires and time them
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/5_2_route.spef
read_spef $::env(BUILD)/5_2_route.spef
report_stage reports/5_2_route

check_route_violations $reports/5_2_route_drc.rpt
check_antenna_count $reports/5_2_route_antennas.txt
check_fanout_limit 8
check_top_supplies
finish_checks
