# Top level global route

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/antennas.tcl
source [file dirname [info script]]/../lib/stage_report.tcl
load_clocked_stage 4_3_shift

# Put diodes at the partitions' pins
partition_antennas sg13g2_antennanp
global_connect
detailed_placement

# Route with less room kept than in the partition: the north band is a long, low strip, and its
# horizontal layers carry most of its wires
foreach {layer adjustment} {Metal2 0.4 Metal3 0.2 Metal4 0.1 Metal5 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(BUILD)/reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage reports/5_1_grt_before_repair

# Repair on the routes, then route the changed nets again
# The setup margin stands for what the routed wires lose against these estimates: 0.6 ns on the router's
# extraction, and another 0.5 to 0.8 ns at sign-off's. A release's settings may set their own margin. The
# slew limit, below the kit's, has long wires buffered here rather than on the routed design.
if {![info exists grt_setup_margin]} {
  set grt_setup_margin 1.0
}
global_route -start_incremental
set_max_transition 0.75 [current_design]
repair_design
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin 0.05 -setup_margin $grt_setup_margin
detailed_placement
global_route -end_incremental

# Repair antennas on the routes, with a margin below the ratios
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $::env(BUILD)/reports/5_1_grt_antennas.txt

# Fill the rows with plain fillers; decap cells break Metal1 spacing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage reports/5_1_grt
save_stage 5_1_grt

check_fanout_limit 8
check_top_supplies
finish_checks
