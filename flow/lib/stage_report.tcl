# Stage figures

# Write slack at each corner, cells, area and utilization, and print them
proc report_stage {name} {
  set base $::env(BUILD)/$name
  set lines {}
  foreach corner [sta::scenes] {
    set scene [$corner name]
    lappend lines [format "%s wns %.3f tns %.3f hold %.3f" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene]]
  }
  if {[env_or SHIFT_SDC] ne ""} {
    dict for {scene slack} [shift_hold_slacks] {
      lappend lines [format "shift %s hold %.3f" $scene $slack]
    }
  }
  set areas [plan_areas]
  set share [report_plan_utilization ${base}_utilization.txt]
  lappend lines "cells [dict get $areas count]"
  lappend lines [format "cell_area %.0f" [dict get $areas cells]]
  lappend lines [format "utilization %.1f" [expr {100 * $share}]]
  set summary [open ${base}_summary.txt w]
  puts $summary [join $lines \n]
  close $summary
  foreach line $lines {
    puts "$name: $line"
  }
  report_checks -path_delay max -group_path_count 20 -format end > ${base}_ends.txt
  report_checks -path_delay min -group_path_count 20 -format end > ${base}_hold_ends.txt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > ${base}_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${base}_limits.txt
}

# Clock arrival of each register and macro clock pin at one corner, midway between early and late
proc clock_arrivals {clock scene pins} {
  set head "($clock ^) r "
  set arrivals {}
  foreach pin $pins {
    sta::with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $arrivals
}

# Write the registers' spread about their mean arrival and where each macro clock pin lies from it
proc report_clock_balance {file {clock clk}} {
  set registers {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set gate [expr {$gate || [sta::is_clock $output]}]
    }
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend macros $pin
    } elseif {!$gate} {
      lappend registers $pin
    }
  }
  set out [open $file w]
  foreach corner [sta::scenes] {
    set scene [$corner name]
    set times [dict values [clock_arrivals $clock $scene $registers]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%s: %d registers, mean %.3f ns, from %+.3f to %+.3f ns" $scene [llength $times] $mean \
      [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
    puts $out $line
    puts "clock $line"
    dict for {pin time} [clock_arrivals $clock $scene $macros] {
      set line [format "%s: %s %+.3f ns" $scene $pin [expr {$time - $mean}]]
      puts $out $line
      puts "clock $line"
    }
  }
  close $out
}
