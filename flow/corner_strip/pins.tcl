# Strip partition pins

proc edge_pins {names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[port_bits $name]
  }
  return $pins
}

set die [[ord::get_db_block] getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]

# Centre each edge's pins on the die, west to east, one every pin pitch
foreach {edge names y} [list north $north_pins $die_y south $south_pins 0] {
  set pins [edge_pins $names]
  set span [expr {([llength $pins] - 1) * $pin_pitch}]
  set x [snap [expr {($die_x - $span) / 2}] $site_width]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
  puts "pins: [llength $pins] on the $edge edge"
}

# Fail on a port that no edge names
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "pins: port [$bterm getName] has no edge"
  }
}
