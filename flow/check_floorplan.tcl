# Floorplan and scan check of the strip partition

source flow/corner_strip/setup.tcl
source flow/lib/checks.tcl

# Take overrides of settings, as the negative test gives them
foreach {name value} [env_or CHECK_OVERRIDES] {
  puts "check: setting $name to $value"
  set $name $value
}

load_stage $::env(STAGE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc microns {value} {
  expr {double($value) / $::dbu}
}

# Check utilization by the plan's definition
set share [report_plan_utilization]
set tolerance 0.03
if {abs($share - $target_utilization) > $tolerance} {
  check_fail [format "utilization %.1f%% is more than %.0f points from the target %.0f%%" \
    [expr {100 * $share}] [expr {100 * $tolerance}] [expr {100 * $target_utilization}]]
} else {
  check_pass [format "utilization %.1f%%, target %.0f%%" [expr {100 * $share}] [expr {100 * $target_utilization}]]
}

# Find the banks and check their stack
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master
      && ([regexp -nocase {bank[^0-9]*([0-9]+)} [$inst getName] -> index] || [regexp {\[([0-9]+)\]} [$inst getName] -> index])} {
    dict set banks $index $inst
  }
}
if {[dict size $banks] != $bank_count} {
  check_fail "[dict size $banks] banks found, $bank_count expected"
} else {
  set expected_orient {0 MX 1 R0 2 MX 3 R0}
  set faults 0
  for {set index 0} {$index < $bank_count} {incr index} {
    set inst [dict get $banks $index]
    set box [$inst getBBox]
    set bottom($index) [$box yMin]
    set top($index) [$box yMax]
    if {[$inst getOrient] ne [dict get $expected_orient $index]} {
      check_fail "bank $index is [$inst getOrient], not [dict get $expected_orient $index]"
      incr faults
    }
    if {[$box xMin] != [$core xMin]} {
      check_fail "bank $index is not on the core's west edge"
      incr faults
    }
  }
  foreach {upper lower} {0 1 2 3} {
    set gap [microns [expr {$bottom($upper) - $top($lower)}]]
    if {$gap < $bank_gap || $gap > $bank_gap + $row_height} {
      check_fail [format "banks %d and %d are %.2f um apart, not back to back at %.2f um" $upper $lower $gap $bank_gap]
      incr faults
    }
  }
  set bands [list north [microns [expr {[$core yMax] - $top(0)}]] \
    middle [microns [expr {$bottom(1) - $top(2)}]] south [microns [expr {$bottom(3) - [$core yMin]}]]]
  dict for {band height} $bands {
    if {$height < 2 * $keepout_pins + 10 * $row_height} {
      check_fail [format "the %s band is %.2f um high" $band $height]
      incr faults
    }
  }
  if {!$faults} {
    check_pass [format "banks stacked, pins facing the bands (north %.1f, middle %.1f, south %.1f um)" {*}[dict values $bands]]
  }
}

# Check that no row and no cell lies in a bank's keep-out
set faults 0
dict for {index inst} $banks {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - round($keepout_sides * $dbu)}]
  set x1 [expr {[$box xMax] + round($keepout_sides * $dbu)}]
  set y0 [expr {[$box yMin] - round($keepout_pins * $dbu)}]
  set y1 [expr {[$box yMax] + round($keepout_pins * $dbu)}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
      check_fail "row [$row getName] lies in the keep-out of bank $index"
      incr faults
    }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set area [$cell getBBox]
    if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
      check_fail "cell [$cell getName] lies in the keep-out of bank $index"
      incr faults
    }
  }
}
if {!$faults} {
  check_pass "keep-outs of $keepout_pins um at the pins and $keepout_sides um at the sides are clear"
}

# Check the pins: edge, order from west to east, and layer
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

set max_level [[$tech findLayer Metal5] getRoutingLevel]
set named {}
set faults 0
foreach {edge names} [list north $north_pins south $south_pins] {
  set previous ""
  foreach name $names {
    foreach bit [port_bits $name] {
      lappend named $bit
      set box [pin_box $bit]
      if {![llength $box]} {
        check_fail "pin $bit is not placed"
        incr faults
        continue
      }
      lassign $box x0 y0 x1 y1 layer
      set on_edge [expr {$edge eq "north" ? $y1 == [$die yMax] : $y0 == [$die yMin]}]
      if {!$on_edge} {
        check_fail "pin $bit is not on the $edge edge"
        incr faults
      }
      if {[[$tech findLayer $layer] getRoutingLevel] > $max_level} {
        check_fail "pin $bit is on $layer, above Metal5"
        incr faults
      }
      if {$previous ne "" && $x0 <= $previous} {
        check_fail "pin $bit is out of order on the $edge edge"
        incr faults
      }
      set previous $x0
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          check_fail "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
          incr faults
        }
      }
    }
  } elseif {[$bterm getName] ni $named} {
    check_fail "port [$bterm getName] is on no listed edge"
    incr faults
  }
}
if {!$faults} {
  check_pass "[llength $named] pins on their edges in order, supplies on $supply_pin_layer"
}

# Check the routing layers: signals on Metal1 to Metal5 at most
lassign [split $signal_layers -] low high
foreach layer [list $low $high] {
  if {[$tech findLayer $layer] eq "NULL" || [[$tech findLayer $layer] getRoutingLevel] > $max_level} {
    check_fail "signal layers $signal_layers reach above Metal5"
    break
  }
}
if {[$block getMaxRoutingLayer] > $max_level} {
  check_fail "the design routes signals up to level [$block getMaxRoutingLayer], above Metal5"
} elseif {[[$tech findLayer $high] getRoutingLevel] <= $max_level} {
  check_pass "signals on $signal_layers"
}

# Follow a net through buffers and inverters to the scan data pins and scan output ports it reaches
proc scan_sinks {net output} {
  set sinks {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match "$output\\\[*\\\]" [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm getMTerm] eq [$master findMTerm SCD]} {
        lappend sinks [list cell $inst]
      } elseif {[llength [$master getMTerms]] <= 4 && [[$iterm getMTerm] getName] eq "A"} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Follow a net back through buffers and inverters to the port that drives it
proc enable_source {net} {
  if {$net eq "NULL"} {
    return ""
  }
  if {[info exists ::source_of([$net getId])]} {
    return $::source_of([$net getId])
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set input [$inst findITerm A]
        if {[llength [[$inst getMaster] getMTerms]] <= 4 && $input ne "NULL"} {
          set source [enable_source [$input getNet]]
        }
      }
    }
  }
  set ::source_of([$net getId]) $source
  return $source
}

# Check the chains: each from its input to its output, all scan cells once, no synchronizer at an end
set cells [scan_cells]
set faults 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    check_fail "flip-flop [$inst getName] has no scan"
    incr faults
  }
}
set visited {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "$scan_input\[$chain\]"] getNet]
  set length 0
  while 1 {
    set sinks [scan_sinks $net $scan_output]
    if {[llength $sinks] != 1} {
      check_fail "chain $chain forks or breaks after $length cells ([llength $sinks] sinks)"
      incr faults
      break
    }
    lassign [lindex $sinks 0] kind sink
    if {$kind eq "port"} {
      if {$sink ne "$scan_output\[$chain\]"} {
        check_fail "chain $chain ends at $sink"
        incr faults
      }
      if {$length && [string match $synchronizer_pattern [$last getName]]} {
        check_fail "chain $chain ends on the synchronizer stage [$last getName]"
        incr faults
      }
      break
    }
    if {[dict exists $visited [$sink getName]]} {
      check_fail "scan cell [$sink getName] is in two chains or a loop"
      incr faults
      break
    }
    dict set visited [$sink getName] $chain
    if {[enable_source [[$sink findITerm SCE] getNet]] ne $scan_enable} {
      check_fail "scan cell [$sink getName] takes SCE from elsewhere than $scan_enable"
      incr faults
    }
    incr length
    set last $sink
    set net [[$sink findITerm Q] getNet]
    if {$net eq "NULL"} {
      check_fail "scan cell [$sink getName] drives no chain"
      incr faults
      break
    }
  }
  lappend lengths $length
}
if {[dict size $visited] != [llength $cells]} {
  check_fail "[dict size $visited] of [llength $cells] scan cells are in a chain"
  incr faults
}
set lengths [lsort -integer $lengths]
if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
  check_fail "chain lengths $lengths are unequal"
  incr faults
}
if {!$faults} {
  check_pass "$scan_chains chains of $lengths cells hold all [llength $cells] scan cells"
}

finish_checks
