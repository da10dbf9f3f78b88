# Reset paths of release 1.4.1's ECO rounds

# Time the register reset pin's paths to the AXI response valids' clears as sign-off does
# Sign-off starts the paths from axi_rst_n at the register clock's arrival, 2.64 ns at the slow corner, and
# bounds them at 4.0 ns, where this session starts them at 0. The pin's clear of s_axi_rvalid, 1.9 mm from the
# pin, missed by 0.006 ns at sign-off with 2.64 ns to spare here (run r141-top-10).
set valid_registers [get_cells {u_control.s_axi_bvalid* u_control.s_axi_rvalid*}]
if {[llength $valid_registers] != 2} {
  error "eco_resets: [llength $valid_registers] response valid registers found, not 2"
}
set_max_delay -ignore_clock_latency -from [get_ports axi_rst_n] \
  -to [get_pins -of_objects $valid_registers -filter "name == RESET_B"] 1.25
