# Reference pins of the port budgets

source flow/lib/setup.tcl
source [file dirname [info script]]/annotation.tcl

proc fail {text} {
  puts "references: FAIL $text"
  exit 1
}

# Check the inputs
set layout [env_or REFERENCE_DEF]
set sdc [env_or REFERENCE_SDC]
set calls_file [env_or REFERENCE_CALLS]
set spefs [env_or REFERENCE_SPEFS]
set corners [env_or CORNERS slow]
if {[llength $spefs] != [llength $corners]} {
  fail "[llength $spefs] parasitics files for the [llength $corners] corners $corners"
}
foreach file [list $layout $sdc {*}$spefs] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# Load the layout that sign-off judged, with its wires at each corner
read_def $layout
foreach corner $corners spef $spefs {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $spef
  puts "references: wires at $corner from $spef"
}

# Count the drivers with loads that the parasitics leave bare
# The count covers the first corner alone, so the clock tree's nets are checked at each corner below.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare [bare_drivers $annotation]
if {[llength $bare]} {
  fail "the parasitics leave [llength $bare] drivers with loads bare, such as [lrange $bare 0 2]"
}
puts "references: every driver with loads has its wires at [lindex $corners 0]"

# Record what each marked call returns, as sign-off's procedures resolve it on the built tree
# A call that returns two different answers, in a loop for instance, has no single literal form, so it fails.
set ::clock_tree_built 1
set ::resolved {}
proc handoff_arrival {index command args} {
  set result [$command {*}$args]
  if {$command eq "at_mean_arrival"} {
    set words [dict create {*}$result]
    set clock [get_name [get_clocks [dict get $words -clock]]]
    set value -
    if {[dict exists $words -reference_pin]} {
      set value [get_full_name [dict get $words -reference_pin]]
    }
  } else {
    set clock [get_name [get_clocks [lindex $args 0]]]
    set value $result
  }
  set entry [list $command $clock $value]
  if {[dict exists $::resolved $index] && [dict get $::resolved $index] ne $entry} {
    fail "call $index gave [dict get $::resolved $index] and then $entry"
  }
  dict set ::resolved $index $entry
  return $result
}

if {[catch {read_sdc $sdc} message]} {
  fail "$sdc does not read: $message"
}
puts "references: read $sdc, [dict size $::resolved] calls resolved"

# Check that every net of the clock tree has wires at every corner, from the registers back to the clock ports
proc wire_capacitance {net corner} {
  sta::with_output_to_variable text {report_net -scene $corner -digits 6 $net}
  if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $text -> capacitance]} {
    return 0
  }
  return $capacitance
}

set scenes [lmap scene [sta::scenes] {expr {[catch {$scene name} name] ? $scene : $name}}]
set pending [get_nets -quiet -of_objects [all_registers -clock_pins]]
set tree {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set name [get_full_name $net]
  if {[dict exists $tree $name]} {
    continue
  }
  dict set tree $name 1
  foreach corner $scenes {
    if {[wire_capacitance $net $corner] <= 0} {
      fail "clock net $name has no wires at $corner"
    }
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[sta::is_clock $input]} {
        lappend pending {*}[get_nets -quiet -of_objects $input]
      }
    }
  }
}
puts "references: [dict size $tree] clock nets have wires at $scenes"

# Compare each reference register's clock arrival with the mean at every corner
proc arrival_at {pin clock corner} {
  sta::with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

set out [open $calls_file.part w]
dict for {index entry} $::resolved {
  lassign $entry command clock value
  puts $out [join [list call $index $command $clock $value] \t]
  if {$command ne "at_mean_arrival" || $value eq "-"} {
    puts "references: call $index, $command $clock gives $value"
    continue
  }
  set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  foreach corner $scenes {
    set mean [mean_clock_arrival $clock $corner]
    set arrival [arrival_at [get_pins $value] $clock $corner]
    if {$arrival eq ""} {
      fail "no rising arrival of $clock at $value at $corner"
    }
    set arrival [expr {$arrival - $rise}]
    puts $out [join [list arrival $index $corner [format %.6f $mean] [format %.6f $arrival]] \t]
    puts [format "references: call %d, %s at %s: %s arrives at %.4f ns, the mean is %.4f ns" $index $clock \
      $corner $value $arrival $mean]
  }
}
close $out
file rename -force $calls_file.part $calls_file
puts "references: wrote $calls_file"
