# Utilization by the plan's definition

# Cell area in um2: standard cells, with flip-flops counted as their scan twins, and macros apart
proc plan_areas {} {
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set name [$master getName]
    if {[dict exists $::scan_twins $name]} {
      set master [$db findMaster [dict get $::scan_twins $name]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  dict create cells $cells macros $macros count $count
}

proc core_area {} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  expr {double([$core dx]) * [$core dy] / $dbu / $dbu}
}

# Report cells and macros over the core, and return the share
proc report_plan_utilization {{file ""}} {
  set areas [plan_areas]
  set core [core_area]
  set share [expr {([dict get $areas cells] + [dict get $areas macros]) / $core}]
  set text [format "utilization: %d cells, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
    [dict get $areas count] [dict get $areas cells] [dict get $areas macros] $core [expr {100 * $share}]]
  puts $text
  if {$file ne ""} {
    set out [open $file w]
    puts $out $text
    close $out
  }
  return $share
}
