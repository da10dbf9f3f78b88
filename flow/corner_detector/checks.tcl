# Top level checks

source [file dirname [info script]]/../lib/checks.tcl

# Supplies: the core grid as the partition's check has it, and the readout rail joined to the macro on TopMetal2
# The rail's stubs abut the macro's side pins on their own layer, so these pins have no via to count.
proc check_top_supplies {} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        check_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
        incr faults
      }
    }
  }
  foreach net {VDD VSS VDD_RO VSS_RO} {
    if {[catch {check_power_grid -net $net} message]} {
      check_fail "grid of $net: $message"
      incr faults
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$net getName] in {VDD_RO VSS_RO}} {
        set joined [rail_touches $net $iterm]
      } else {
        set joined [macro_pin_vias $inst $iterm]
      }
      if {!$joined} {
        check_fail "supply pin [$inst getName]/[$mterm getName] is joined to no wire of [$net getName]"
        incr faults
      }
    }
  }
  if {!$faults} {
    check_pass "supplies VDD, VSS, VDD_RO and VSS_RO connected"
  }
}

# Count the net's wires that overlap the pin on the pin's layer
proc rail_touches {net iterm} {
  set count 0
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer box
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq [$layer getName]
            && [$wire xMin] <= [$box xMax] && [$box xMin] <= [$wire xMax]
            && [$wire yMin] <= [$box yMax] && [$box yMin] <= [$wire yMax]} {
          incr count
        }
      }
    }
  }
  return $count
}
