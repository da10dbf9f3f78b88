# Strip partition detailed route

source flow/corner_strip/setup.tcl
source flow/lib/checks.tcl
source flow/lib/stage_report.tcl

load_stage $::env(BUILD)/grt.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route along the guides; the router cures antennas as it ends
detailed_route -output_drc $::env(BUILD)/route_drc.rpt -verbose 1

# Repair what antennas are left and route again, twice at most
for {set round 1} {$round <= 2} {incr round} {
  set antennas [check_antennas -report_file $::env(BUILD)/route_antennas.txt]
  puts "route: $antennas antenna violations after round $round"
  if {!$antennas} {
    break
  }
  remove_fillers
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc $::env(BUILD)/route_drc.rpt -verbose 1
}

# Extract the wires and time them
# The timer takes the extraction only through a SPEF file, so the file is written and read back.
extract_wires $::env(BUILD)/routed.spef
report_stage routed
report_clock_balance $::env(BUILD)/routed_clock.txt
save_stage routed

check_route_violations $::env(BUILD)/route_drc.rpt
check_antenna_count $::env(BUILD)/routed_antennas.txt
check_fanout_limit 8
check_supplies {VDD VSS}
finish_checks
