# Corner strip, functional mode of release 1.4.1

# Read the grade's constraints, beside this file unless CONSTRAINTS_DIR names their folder
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
} else {
  set constraints_dir [file dirname [info script]]
}
source $constraints_dir/corner_strip_125_func.sdc

# Budget msg_ready for the top's dispatch decision
# At the top, msg_ready passes about 8 gate levels to the message registers of all four strips, so the top
# takes 6.0 ns of the period and the partition delivers it within 1.74 ns of its mean clock arrival. With the
# 3.0 ns of the other outputs, the release 1.4.1 queue's load left it 1.0 ns later than in release 1.3, and the
# top's repair on the global routes crowded the north band until routing failed.
set ready_budget {0.0 6.0}
set_output_delay {*}$core_edge -max [lindex $ready_budget 1] [get_ports msg_ready]
set_output_delay {*}$core_edge -min [lindex $ready_budget 0] [get_ports msg_ready]
