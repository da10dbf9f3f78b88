# Top level drop trial

source [file dirname [info script]]/setup.tcl
load_stage $::env(BUILD)/3_place.odb
load_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD)/reports
file mkdir $reports

# Assumed loads: each partition at 60 mW, above strip-04's trial of 50.3 mW; the readout macro at 7.2 mW
# The top's own cells take their power from the slow corner's Liberty at the default activity.
set strip_watts 0.060
set readout_watts 0.0072
foreach strip [instances_of corner_strip] {
  set_pdnsim_inst_power -inst [$strip getName] -power $strip_watts
}
set_pdnsim_inst_power -inst [[lindex [instances_of event_readout] 0] getName] -power $readout_watts

# Feed each net at its block pins, as sign-off does
foreach {net volts} {VDD 1.2 VSS 0.0 VDD_RO 1.2 VSS_RO 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set sources $reports/ir_$net.vsrc
  set out [open $sources w]
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [format "%.3f, %.3f, %.3f, %.2f" \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [expr {min([$box getDX], [$box getDY]) / double($dbu)}] $volts]
    }
  }
  close $out
  analyze_power_grid -net $net -vsrc $sources -enable_em -voltage_file $reports/ir_$net.csv
}
