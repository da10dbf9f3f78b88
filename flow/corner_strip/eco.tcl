# Strip partition ECO

source flow/corner_strip/setup.tcl
source flow/lib/checks.tcl
source flow/lib/stage_report.tcl

load_stage $::env(BUILD)/routed.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use

# Time on the router's extraction, or on sign-off's parasitics where ECO_PARASITICS names them by corner
set parasitics [env_or ECO_PARASITICS]
if {[llength $parasitics]} {
  foreach {corner spef} $parasitics {
    read_spef -corner $corner $spef
  }
} else {
  read_wires $::env(BUILD)/routed.spef
}
report_stage eco_start

# Count what is left to mend
set misses 0
foreach corner [sta::scenes] {
  set scene [$corner name]
  if {[sta::worst_slack -max -scene $scene] < 0 || [sta::worst_slack -min -scene $scene] < 0} {
    incr misses
  }
}
dict for {scene slack} [shift_hold_slacks] {
  if {$slack < 0} {
    incr misses
  }
}
incr misses [sta::max_slew_violation_count]
incr misses [sta::max_capacitance_violation_count]
incr misses [sta::max_fanout_violation_count]
puts "eco: $misses corners and limits to mend"

if {$misses} {
  # Note the cells before the repair
  set before [cell_places]

  # Repair with the fillers out, then place the new cells legally
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $eco_hold_margin
  repair_shift_hold $eco_hold_margin
  detailed_placement

  # Free the nets of new, resized and moved cells
  unroute_changed_nets $before
  global_route -end_incremental

  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc $::env(BUILD)/eco_drc.rpt -verbose 1
  if {[check_antennas]} {
    remove_fillers
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    filler_placement $filler_cells
    global_connect
    detailed_route -output_drc $::env(BUILD)/eco_drc.rpt -verbose 1
  }
  extract_wires $::env(BUILD)/final.spef
} else {
  file delete -force $::env(BUILD)/eco_drc.rpt
  foreach name [list "" {*}[lmap corner [env_or CORNERS slow] {string cat _ $corner}]] {
    file copy -force $::env(BUILD)/routed$name.spef $::env(BUILD)/final$name.spef
  }
}

report_stage final
report_clock_balance $::env(BUILD)/final_clock.txt
save_stage final

check_route_violations $::env(BUILD)/eco_drc.rpt
check_antenna_count $::env(BUILD)/final_antennas.txt
check_fanout_limit 8
check_supplies {VDD VSS}
finish_checks
