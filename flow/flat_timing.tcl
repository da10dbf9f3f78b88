# Flat timing across both levels

source [file dirname [info script]]/lib/annotation.tcl

# Take a setting from the environment, or fail
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {text} {
  puts "flat: FAIL $text"
  exit 1
}

# Time one corner and one mode a session, as sign-off does
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set reports [setting FLAT_REPORTS]
set libs [setting FLAT_LIBS]
set sdc [setting FLAT_SDC]
set top_netlist [setting FLAT_TOP_NETLIST]
set strip_netlist [setting FLAT_STRIP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set strip_spef [setting FLAT_STRIP_SPEF]
set_thread_count 4
file mkdir $reports
set base $reports/${mode}_$corner
puts "flat: $mode at $corner"

# Check that every input is there
foreach file [list {*}$libs $sdc $top_netlist $strip_netlist $top_spef $strip_spef] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# Read the cells and both netlists, and link the top with its partitions as modules
foreach lib $libs {
  read_liberty $lib
}
read_verilog $strip_netlist
read_verilog $top_netlist
link_design corner_detector
set strips [get_cells -filter "ref_name == corner_strip" *]
if {[llength $strips] != 4} {
  fail "the top holds [llength $strips] partition instances, not 4"
}
puts "flat: linked [llength [get_cells -hierarchical *]] instances, partitions [lmap strip $strips {get_full_name $strip}]"

# Read the top's wires, then each partition's at its instance
read_spef $top_spef
foreach strip $strips {
  read_spef -path [get_full_name $strip] $strip_spef
}

# Fail where a driver that has loads lacks its wires, in full or in part; unused macro outputs have neither
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set file [open $base.annotation.txt w]
puts $file $annotation
close $file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  fail "no annotation count from the timer"
}
set bare [bare_drivers $annotation]
puts "flat: $listed drivers without wires, [llength $bare] of them with loads"
if {[llength $bare]} {
  fail "the parasitics leave [llength $bare] drivers with loads bare, such as [lrange $bare 0 2]; see $base.annotation.txt"
}

# Constrain the mode as the built tree stands
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Report the whole design and the paths through the partitions' pins
set boundary [get_pins -of_objects $strips]
report_checks -path_delay max -group_path_count 20 -format end > $base.setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $base.hold_ends.txt
report_checks -path_delay max -through $boundary -group_path_count 10 -format end > $base.crossing_setup_ends.txt
report_checks -path_delay min -through $boundary -group_path_count 10 -format end > $base.crossing_hold_ends.txt
report_checks -path_delay max -through $boundary -group_path_count 3 -fields {slew cap} -digits 3 \
  > $base.crossing_setup_paths.txt
report_checks -path_delay min -through $boundary -group_path_count 3 -fields {slew cap} -digits 3 \
  > $base.crossing_hold_paths.txt

# Take the worst slack of a report's endpoint table
proc worst_in {file} {
  set in [open $file]
  set text [read $in]
  close $in
  set worst ""
  foreach {- slack} [regexp -all -inline -line {\s(-?\d+\.\d+) \((?:MET|VIOLATED)\)$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set crossing_setup [worst_in $base.crossing_setup_ends.txt]
set crossing_hold [worst_in $base.crossing_hold_ends.txt]
set summary [format "%s %s setup %.3f hold %.3f crossing setup %s hold %s" $mode $corner $setup $hold \
  $crossing_setup $crossing_hold]
set file [open $base.summary.txt w]
puts $file $summary
close $file
puts "flat: $summary"

# Write each port's worst slacks, and the clock arrival that each clock's port budgets count from, so that a
# timing model of the top can be timed against the same budgets
set file [open $base.ports.txt w]
foreach side {max min} {
  foreach port [all_inputs] {
    sta::with_output_to_variable text {report_checks -from $port -path_delay $side -format full -digits 4}
    if {[regexp {\(input port clocked by (\S+)\)} $text -> clock] && ![info exists reference($clock,$side)]
        && [regexp -line {^\s*(-?\d+\.\d+)\s+\S+\s+clock network delay} $text -> latency]} {
      set reference($clock,$side) $latency
      puts $file "reference $clock $side $latency"
    }
  }
}
foreach port [get_ports *] {
  puts $file [format "port %s %s %s %s" [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $file

# Time the asynchronous clears that drive ports, where the release names their registers
# The timer leaves clear-to-output arcs out unless asked, so these paths are timed only here, from their clear
# pins onwards. A port that such a register drives is timed as a pure delay from the clear's source, which
# must reach it within the reset pins' bound of 4.0 ns, since the clear waits for no clock. A named register with no path
# through its clear fails; hold paths exist only from a synchronized reset, since the constraints hold none
# from the pins.
proc buffered_ports {pins} {
  # Follow outputs through buffers to the ports they drive
  set ports {}
  while {[llength $pins]} {
    set pins [lassign $pins pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach port [get_ports -quiet -of_objects $net] {
      lappend ports $port
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[string match sg13g2_buf_* [get_property [get_cells -of_objects $load] ref_name]]} {
        lappend pins {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      }
    }
  }
  return $ports
}

set clear_registers [expr {[info exists ::env(FLAT_CLEAR_REGISTERS)] ? $::env(FLAT_CLEAR_REGISTERS) : ""}]
set clear_worst ""
set clear_port_bound [expr {[info exists ::env(FLAT_CLEAR_BOUND)] ? $::env(FLAT_CLEAR_BOUND) : 4.0}]
if {[llength $clear_registers]} {
  set sta_preset_clear_arcs_enabled 1
  set file [open $base.clear_paths.txt w]
  foreach pattern $clear_registers {
    set cells [get_cells $pattern]
    if {[llength $cells] != 1} {
      fail "the clear register $pattern matches [llength $cells] cells, not 1"
    }
    set pins [get_pins -of_objects $cells -filter "direction == input && name == RESET_B"]
    foreach side {max min} {
      sta::with_output_to_variable text {report_checks -through $pins -path_delay $side -format full -digits 3 \
        -group_path_count 1}
      puts $file $text
      set slacks {}
      foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
        if {![string match "*(output port*" [lindex [split $path \n] 1]]
            && [regexp -line {^\s*(-?\d+\.\d+)\s+slack} $path -> slack]} {
          lappend slacks $slack
        }
      }
      if {![llength $slacks]} {
        if {$side eq "max"} {
          fail "no max path through the clear of $pattern to a register or macro pin"
        }
        puts "flat: clear of $pattern, no hold path"
        continue
      }
      set worst [tcl::mathfunc::min {*}$slacks]
      puts "flat: clear of $pattern, $side slack $worst"
      if {$clear_worst eq "" || $worst < $clear_worst} {
        set clear_worst $worst
      }
    }
    foreach port [buffered_ports [get_pins -of_objects $cells -filter "direction == output"]] {
      sta::with_output_to_variable text {report_checks -through $pins -to $port -path_delay max -format full \
        -digits 3}
      puts $file $text
      if {![regexp -line {^\s*(-?\d+\.\d+)\s+data arrival time} $text -> arrival]} {
        fail "no path through the clear of $pattern to [get_full_name $port]"
      }
      set slack [expr {$clear_port_bound - $arrival}]
      puts [format "flat: clear of %s reaches %s at %.3f ns, %.3f ns inside %.1f ns" $pattern [get_full_name $port] \
        $arrival $slack $clear_port_bound]
      if {$slack < $clear_worst} {
        set clear_worst $slack
      }
    }
  }
  close $file
  set sta_preset_clear_arcs_enabled 0
}

# Fail on any negative slack
if {$setup < 0 || $hold < 0} {
  fail [format "%s at %s misses: setup %.3f, hold %.3f ns" $mode $corner $setup $hold]
}
if {$clear_worst ne "" && $clear_worst < 0} {
  fail [format "%s at %s misses through a port register's clear: %.3f ns, see %s" $mode $corner $clear_worst \
    $base.clear_paths.txt]
}
puts "flat: pass $mode at $corner"
