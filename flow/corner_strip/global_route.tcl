# Strip partition global route

source flow/corner_strip/setup.tcl
source flow/lib/checks.tcl
source flow/lib/stage_report.tcl
source flow/lib/port_antennas.tcl

load_stage $::env(BUILD)/cts.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use

# Put a diode beside each port's buffer, because the top's wires reach these gates through our pins
add_port_antennas $antenna_cell
global_connect
detailed_placement

# Route on the cells' tracks, with room kept on the crowded lower layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(BUILD)/grt_congestion.rpt

# Repair on the routes, then route the changed nets again
estimate_parasitics -global_routing
report_stage grt_before_repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
repair_shift_hold $hold_margin
detailed_placement
global_route -end_incremental

# Repair antennas on the routes, with a margin below the ratios
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $::env(BUILD)/grt_antennas.txt

# Fill the rows with plain fillers; decap cells break Metal1 spacing
filler_placement $filler_cells
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage grt
save_stage grt

check_fanout_limit 8
check_supplies {VDD VSS}
finish_checks
