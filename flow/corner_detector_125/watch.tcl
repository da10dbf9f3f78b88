# Watched endpoints of the 125 MHz grade at one stage and the slow corner
#
# Lists the worst setup slack of each endpoint group that the grade's plan and review name: strip 1's dispatch
# message register and the other dispatch registers, the region pointer table, the region memories' read
# registers, the counts, and the region memories' own inputs; and where each region memory's clock pins stand
# against the mean clock of its read registers. Before the tree the clocks are ideal; after it they are
# propagated, on the stage's extracted wires where WATCH_SPEF names them, else on estimates.

source [file dirname [info script]]/../corner_detector/setup.tcl
set stage $::env(STAGE)
load_stage $stage
set name [file rootname [file tail $stage]]
set built [expr {![string match {[23]_*} $name]}]
if {$built} {
  set ::clock_tree_built 1
}
load_constraints
if {$built} {
  set_propagated_clock [all_clocks]
}
set spef [env_or WATCH_SPEF]
if {$spef ne ""} {
  read_wires $spef
} elseif {[string match {5_1_*} $name]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set wires [expr {$spef ne "" ? "extracted" : "estimated"}]

set out [open $::env(WATCH_REPORT) w]
proc say {text} {
  puts $::out $text
  puts "watch: $text"
}
say "stage $name, slow corner, [expr {$built ? "propagated" : "ideal"}] clocks, $wires wires, clk [format %.3f \
  [get_property [get_clocks clk] period]] ns"

# Worst setup slack and its endpoint over a group of data pins
proc group_worst {label pattern {optional 0}} {
  set pins {}
  foreach pin [get_pins -hierarchical $pattern] {
    if {[get_property $pin direction] eq "input" && ![sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  if {![llength $pins] && $optional} {
    say [format "%-44s     none in this design" $label]
    return ""
  } elseif {![llength $pins]} {
    error "watch: no pin matches $pattern"
  }
  set worst ""
  set where ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    error "watch: no timed pin in $label"
  }
  say [format "%-44s %8.3f ns  %4d pins, worst at %s" $label $worst [llength $pins] $where]
  return $worst
}

group_worst "dispatch message register of strip 1" {u_dispatch.g_strip[1].held*/D}
group_worst "dispatch registers" {u_dispatch.*/D}
group_worst "region pointer table" {u_region_store.g_row*pointer*/D}
group_worst "region memories' read registers" {u_region_store.g_read*held*/D}
# The counts came with release 1.1, so a release 1.0 layout has none
group_worst "event and corner counts" {u_counter.*/D} 1
group_worst "region memories' inputs" {u_region_store.u_ram*.u_macro/*}

# Mean arrival at a clock pin, midway between early and late
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Each region memory's clock pins against the mean clock of the read registers behind it
if {$built} {
  for {set ram 0} {$ram < 4} {incr ram} {
    set registers [get_pins -hierarchical "u_region_store.g_read\\\[$ram\\\].held*/CLK"]
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers {arrival $pin}]] / double([llength $registers])}]
    foreach port {A B} {
      set pin [get_pins "u_region_store.u_ram$ram.u_macro/${port}_CLK"]
      say [format "region memory %d port %s clock at %.3f ns, its read registers' at %.3f ns: %+.3f ns" \
        $ram $port [arrival $pin] $mean [expr {$mean - [arrival $pin]}]]
    }
  }
}
close $out
