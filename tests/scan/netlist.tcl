# Netlist of a routed layout

foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
read_def $::env(SCAN_DEF)

# Leave out the cells that carry no signal
set block [ord::get_db_block]
set dropped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "netlist: dropped $dropped filler, tap and antenna cells"

# Rename cells that share a net's name, which the bench's compiler refuses
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename "${name}_cell"
    incr renamed
  }
}
puts "netlist: renamed $renamed cells named as a net"

write_verilog $::env(SCAN_NETLIST)
