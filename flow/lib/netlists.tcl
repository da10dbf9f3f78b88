# Netlists with and without supply pins

source flow/lib/setup.tcl
load_stage $::env(STAGE)

write_verilog $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(PG_NETLIST)
puts "netlists: wrote $::env(NETLIST) and $::env(PG_NETLIST)"
