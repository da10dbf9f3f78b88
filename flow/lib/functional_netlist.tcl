# Netlist without the scan outputs

source flow/lib/setup.tcl
load_stage $::env(STAGE)

# Drop the named output ports, all bits
set block [ord::get_db_block]
set removed 0
foreach name [env_or OUTPUTS_OFF] {
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*?)(\[[0-9]+\])?$} [$bterm getName] -> base] && $base eq $name} {
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
}
puts "netlist: removed $removed ports"

write_verilog $::env(NETLIST)
