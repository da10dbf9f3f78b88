# Supply currents of a routed layout

foreach lef $::env(REHEARSAL_LEFS) {
  read_lef $lef
}
read_def $::env(REHEARSAL_DEF)
foreach lib $::env(REHEARSAL_LIBS) {
  read_liberty $lib
}
if {$::env(REHEARSAL_SDC) ne ""} {
  read_sdc $::env(REHEARSAL_SDC)
}
set_power_activity -input -activity 0.1

# Give macros without a power view their figure, in watts
foreach {name watts} [expr {[info exists ::env(REHEARSAL_POWER)] ? $::env(REHEARSAL_POWER) : ""}] {
  set_pdnsim_inst_power -inst $name -power $watts
}

# Feed each net at its block pins, and write each segment's current
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(REHEARSAL_OUT)/ir
foreach {net volts} $::env(REHEARSAL_NETS) {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set sources $::env(REHEARSAL_OUT)/ir/$net.vsrc
  set out [open $sources w]
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [format "%.3f, %.3f, %.3f, %.2f" \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [expr {min([$box getDX], [$box getDY]) / double($dbu)}] $volts]
    }
  }
  close $out
  analyze_power_grid -net $net -vsrc $sources -enable_em \
    -em_outfile $::env(REHEARSAL_OUT)/ir/$net.current.csv -voltage_file $::env(REHEARSAL_OUT)/ir/$net.voltage.csv
}
