# Release 1.4 database from its routed DEF

source flow/corner_detector/setup.tcl

read_def $::env(FINAL_DEF)
set block [ord::get_db_block]

# Hold the spare cells as release 1.3 did, used or not
set held 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]
      && ![string match *lgcp* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "final: $held spare gates and ties held"

write_db $::env(BUILD)/final.odb
write_verilog $::env(BUILD)/final.v
puts "final: wrote $::env(BUILD)/final.odb and $::env(BUILD)/final.v"
