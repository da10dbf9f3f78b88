# Diodes at the ports

# Put one diode on each signal port's net, beside the cell that the port reaches inside
proc add_port_antennas {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set pin [lindex [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
  }] 0]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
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
