# Registers at a macro's output pins

# Flip-flops whose data pin a macro's output pins drive straight
proc output_registers {inst} {
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set cell [$sink getInst]
      set master [$cell getMaster]
      if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "D" && [$master findMTerm CLK] ne "NULL"} {
        dict set registers [$cell getName] $cell
      }
    }
  }
  dict values $registers
}

# Edge of the macro that holds its output pins: bottom or top
proc output_edge {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [lindex [lindex [$iterm getGeometries] 0] end]
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      return [expr {[$pin yMin] < $middle ? "bottom" : "top"}]
    }
  }
  error "macro [$inst getName] has no output pin"
}

# Hold those registers in a strip of the given depth in front of the pin edge, past the keep-out
proc hold_output_registers {inst keepout depth} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set core [$block getCoreArea]
  set gap [expr {round($keepout * $dbu)}]
  set deep [expr {round($depth * $dbu)}]
  if {[output_edge $inst] eq "bottom"} {
    set y1 [expr {[$box yMin] - $gap}]
    set y0 [expr {max([$core yMin], $y1 - $deep)}]
  } else {
    set y0 [expr {[$box yMax] + $gap}]
    set y1 [expr {min([$core yMax], $y0 + $deep)}]
  }
  set registers [output_registers $inst]
  set name "[string map {. _ [ _ ] _ \\ {}} [$inst getName]]_outputs"
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
  foreach register $registers {
    $region addInst $register
  }
  puts [format "regions: %d registers of %s held within %.1f um of its pins" \
    [llength $registers] [$inst getName] [expr {double($gap + $deep) / $dbu}]]
  return [llength $registers]
}
