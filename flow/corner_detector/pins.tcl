# Top level pins

source [file dirname [info script]]/setup.tcl
load_stage $::env(BUILD)/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# South edge, west to east in the order of the port table
set south_ports {
  rst_n axi_rst_n test_mode scan_en scan_in scan_out axi_phase
  s_axi_awaddr s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
  s_axi_bresp s_axi_bvalid s_axi_bready s_axi_araddr s_axi_arvalid s_axi_arready
  s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready
  score_data score_valid score_ready clk
}

# List each port's bits LSB first
set south_pins {}
foreach port $south_ports {
  if {[$block findBTerm $port] ne "NULL"} {
    lappend south_pins $port
    continue
  }
  set bits {}
  for {set i 0} {[$block findBTerm "$port\[$i\]"] ne "NULL"} {incr i} {
    lappend bits "$port\[$i\]"
  }
  if {$bits eq {}} {
    error "pins: no port $port"
  }
  lappend south_pins {*}$bits
}

# Spread them over the core width on Metal2 tracks
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set count [llength $south_pins]
set pitch [expr {floor($core_width / $count / 0.48) * 0.48}]
set x [expr {$core_west + round(($core_width - $pitch * ($count - 1)) / 2.0 / 0.48) * 0.48}]
puts [format "pins: %d south pins, %.2f um apart" $count $pitch]
foreach pin $south_pins {
  place_pin -pin_name $pin -layer Metal2 -location [list $x 0.36] -pin_size {0.2 0.72}
  set x [expr {$x + $pitch}]
}

# North edge: each column line on its readout macro pin, 0.05 um wider on each side
# A port shape inside the macro's pin stops the sign-off extraction (ODB-0420) once the net has a wire.
set columns 0
foreach bterm [$block getBTerms] {
  if {![string match "pixel_column*" [$bterm getName]]} {
    continue
  }
  set macro_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "event_readout"} {
      set macro_pin $iterm
    }
  }
  if {$macro_pin eq ""} {
    error "pins: [$bterm getName] reaches no readout macro pin"
  }
  set shape [lindex [[lindex [[$macro_pin getMTerm] getMPins] 0] getGeometry] 0]
  set box [$macro_pin getBBox]
  place_pin -pin_name [$bterm getName] -layer [[$shape getTechLayer] getName] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -pin_size [list [expr {[$box dx] / double($dbu) + 0.1}] [expr {[$box dy] / double($dbu)}]]
  incr columns
}
puts "pins: $columns column pins on the readout macro's pins"

save_stage 2_2_pins
