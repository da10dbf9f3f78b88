# Top level clock tree

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_tree.tcl
load_stage $::env(BUILD)/3_place.odb
load_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
set_dont_use $::env(DONT_USE_CELLS)

# Hold the tree builder to the kit's fanout limit; without it the north tree's root took 10 loads
set_max_fanout 8 [current_design]

# Find the partitions, the middle channel and the rows of the south band
set strips [instances_of corner_strip]
set strip_south [expr {[[[lindex $strips 0] getBBox] yMin] / double($dbu)}]
set strip_north [expr {[[[lindex $strips 0] getBBox] yMax] / double($dbu)}]
set root_x [expr {([[[lindex $strips 1] getBBox] xMax] + [[[lindex $strips 2] getBBox] xMin]) / 2.0 / $dbu}]
set trunk_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 15.0}]
set head_y [expr {$trunk_y + 20.0}]
set branch_y [expr {$strip_south - 20.0}]
set north_y [expr {$strip_north + 15.0}]

# Find the clock gates that make the generated clocks
set generators {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach pin [get_property $clock sources] {
      lappend generators [[sta::sta_to_db_inst [$pin instance]] getName]
    }
  }
}

# Take every sink off the port's net: partition pins, generated clocks' gates, and the rest by band
set port_net [[$block findBTerm clk] getNet]
set sinks [dict create north {} south {} generated {}]
set strip_pins {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "corner_strip"} {
    dict set strip_pins [$inst getName] $iterm
  } elseif {[$inst getName] in $generators} {
    dict lappend sinks generated $iterm
  } elseif {[lindex [iterm_center $iterm] 1] < $strip_south} {
    dict lappend sinks south $iterm
  } else {
    dict lappend sinks north $iterm
  }
  $iterm disconnect
}
puts "clock: [dict size $strip_pins] partition pins, [llength [dict get $sinks north]] sinks north,\
  [llength [dict get $sinks south]] south, [llength [dict get $sinks generated]] generated clocks' gates"

# Run the trunk west along the south band from the port to the root below the middle channel
set clock_cells {}
set trunk_master sg13g2_buf_16
set trunk_step 400.0
set port_x [expr {[[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xMin] / double($dbu)}]
set trunk [clock_buffer clock_trunk_0 $trunk_master $port_x $trunk_y $port_net]
set root [clock_chain clock_trunk $trunk_master $port_x $root_x $trunk_y $trunk_step $trunk]

# Give each group its head at the root: the bands, the generated clocks and each partition
set heads {}
foreach group {north south generated} {
  dict set heads $group [clock_buffer clock_${group}_head $trunk_master $root_x $head_y $root]
}
dict for {name iterm} $strip_pins {
  dict set heads $name [clock_buffer clock_${name}_head $trunk_master $root_x $head_y $root]
}

# Climb the middle channel to the north band; the channel has no rows, so that wire has no buffer
set north [clock_buffer clock_north $trunk_master $root_x $north_y [dict get $heads north]]
foreach iterm [dict get $sinks north] {
  $iterm connect $north
}
foreach group {south generated} {
  foreach iterm [dict get $sinks $group] {
    $iterm connect [dict get $heads $group]
  }
}

# Run a branch along the south band to each partition's clock pin
set branch_step 500.0
dict for {name iterm} $strip_pins {
  set pin_x [lindex [iterm_center $iterm] 0]
  $iterm connect [clock_chain clock_$name $trunk_master $root_x $pin_x $branch_y $branch_step [dict get $heads $name]]
}
global_connect
detailed_placement
puts "clock: [llength $clock_cells] trunk, head and branch buffers"

# Build the trees behind the clock gates, the deepest first, so that each tree counts the delay behind its sinks
set depths {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set depth 1
  set source $inst
  while {[set source [clock_gate_driver $source]] ne ""} {
    incr depth
  }
  dict lappend depths $depth [[$gated getNet] getName]
}
foreach depth [lsort -integer -decreasing [dict keys $depths]] {
  puts "clock: [llength [dict get $depths $depth]] gated nets at depth $depth"
  clock_tree_synthesis -clk_nets [dict get $depths $depth] -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none
}

# Build the leaves of each band
clock_tree_synthesis -clk_nets [list [$north getName] [[dict get $heads south] getName]] \
  -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay each group at the root until it meets the latest, partitions by their insertion
# The aim stays that of the first round: chasing a group that overshot would only make the whole tree later.
set strip_liberty [lsearch -inline [env_or MACRO_SLOW_LIBS] *corner_strip*]
set delay_master sg13g2_buf_2
set unit 0.09
set tolerance 0.06
for {set round 1} {$round <= 6} {incr round} {
  set latencies [group_latencies $strips $strip_liberty]
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[dict values $latencies]]
  }
  puts "clock: round $round, aim [format %.3f $target] ns, [join [lmap {group time} $latencies {
    format "%s %+.3f" $group [expr {$time - $target}]}] {, }]"
  set added 0
  dict for {group time} $latencies {
    if {$target - $time > $tolerance} {
      add_delay $group [expr {max(1, int(floor(($target - $time) / $unit)))}] $delay_master $root_x $head_y
      incr added
    }
  }
  if {!$added} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Fix the tree's trunk, heads, delays and branches where they stand
global_connect
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}
check_placement

# Let a grade's settings adjust the built tree before it is saved; the release names none
foreach hook [env_or TREE_HOOKS] {
  source $hook
}
save_stage 4_1_tree
