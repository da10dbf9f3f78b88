# Diodes at the ports

# Put one diode on the net of each signal and clock port, beside the cell that the port reaches inside
proc add_port_antennas {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin [$mterm getName]
    }
  }
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set neighbour ""
    foreach iterm [$net getITerms] {
      set neighbour [$iterm getInst]
      break
    }
    if {$neighbour eq ""} {
      continue
    }
    set name "antenna_[string map {[ _ ] {}} [$bterm getName]]"
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm $pin] connect $net
    $diode setLocation {*}[$neighbour getLocation]
    $diode setPlacementStatus PLACED
    incr added
  }
  puts "antennas: $added diodes beside the ports"
  return $added
}
