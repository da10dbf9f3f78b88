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

# Draw each column line's wire over its pin. The port and the readout macro's pin coincide, so the router
# draws nothing, and an extraction then finds the net without parasitics; the wire covers the pin and no more.
set block [ord::get_db_block]
set encoder [odb::dbWireEncoder]
set columns 0
foreach bterm [$block getBTerms] {
  if {![string match pixel_column* [$bterm getName]] || [[$bterm getNet] getWire] ne "NULL"} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set layer [[lindex [$pin getBoxes] 0] getTechLayer]
  set half [expr {[$layer getWidth] / 2}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  $encoder begin [odb::dbWire_create [$bterm getNet]]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x [expr {[$box yMin] + $half}]
  $encoder addPoint $x [expr {[$box yMax] - $half}]
  $encoder end
  incr columns
}
puts "route: $columns column lines drawn over their pins"
save_stage 5_2_route

# Extract the wires and time them
extract_wires $::env(BUILD)/5_2_route.spef
report_stage reports/5_2_route

check_route_violations $reports/5_2_route_drc.rpt
check_antenna_count $reports/5_2_route_antennas.txt
check_fanout_limit 8
check_top_supplies
finish_checks
