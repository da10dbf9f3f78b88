# Diodes at the partitions' pins

# The partition's abstract carries no diode of the top's wires, so put one beside each partition input, and one
# beside each gate of the top that a partition output drives
proc partition_antennas {master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set diode_pin [lindex [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
  }] 0]
  set added 0
  foreach strip [instances_of corner_strip] {
    foreach iterm [$strip getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set places {}
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set inst [$sink getInst]
          if {[$sink isInputSignal] && ![[$inst getMaster] isBlock]} {
            lappend places [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
          }
        }
      }
      foreach place $places {
        set diode [odb::dbInst_create $block $master "antenna_[incr added]"]
        [$diode findITerm $diode_pin] connect $net
        $diode setLocation {*}$place
        $diode setPlacementStatus PLACED
      }
    }
  }
  puts "antennas: $added diodes at the partitions' pins"
  return $added
}
