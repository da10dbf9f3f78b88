# Ingress clock of release 1.4.1

# Clock the ingress capture registers from higher up the tree
# Their paths through the region lookup into the pointer table, the slot registers and the region memories'
# addresses are the top's longest and missed by up to 0.76 ns at sign-off (run r141-top-07), while the
# readout macro's data reaches them with 4.47 ns to spare. The clock gate of these registers takes the input
# net of the buffer that drives its leaf, a level at a time, until it is clocked ingress_clock_aim earlier.
# Hold repair pads the short paths that start there.
set ingress_clock_aim 0.40
set ingress_gate [$block findInst "u_ingress.u_event_gate.u_cell"]
if {$ingress_gate eq "NULL"} {
  error "ingress_clock: no clock gate u_ingress.u_event_gate.u_cell"
}
set ingress_pin [$ingress_gate findITerm CLK]
set ingress_sta_pin [get_pins u_ingress.u_event_gate.u_cell/CLK]
estimate_parasitics -placement
set ingress_before [pin_arrival $ingress_sta_pin]
set ingress_levels 0
while {$ingress_before - [pin_arrival $ingress_sta_pin] < $ingress_clock_aim} {
  set driver [[[$ingress_pin getNet] getFirstOutput] getInst]
  set input [$driver findITerm A]
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
    break
  }
  $ingress_pin disconnect
  $ingress_pin connect [$input getNet]
  incr ingress_levels
  estimate_parasitics -placement
}
puts [format "ingress_clock: gate moved up %d levels, clock %.3f ns earlier" $ingress_levels \
  [expr {$ingress_before - [pin_arrival $ingress_sta_pin]}]]
if {!$ingress_levels} {
  error "ingress_clock: the gate's clock could not be moved"
}
