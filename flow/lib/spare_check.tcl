# Spare-cell check of a layout stage

source flow/lib/checks.tcl

# Load the level's setup
set level [expr {[info exists ::env(SPARE_LEVEL)] ? $::env(SPARE_LEVEL) : ""}]
if {$level eq "strip"} {
  source flow/corner_strip/setup.tcl
} elseif {$level eq "top"} {
  source flow/corner_detector/setup.tcl
} else {
  check_fail "SPARE_LEVEL is \"$level\", not strip or top"
  finish_checks
}

# Cluster cells and masters
set spare_roles {
  ff0 sg13g2_sdfrbpq_1
  ff1 sg13g2_sdfrbpq_1
  cg sg13g2_slgcp_1
  tielo sg13g2_tielo
  tiehi sg13g2_tiehi
  nand2_0 sg13g2_nand2_1
  nand2_1 sg13g2_nand2_1
  nor2_0 sg13g2_nor2_1
  nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_2
  inv_1 sg13g2_inv_2
  a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1
  xor2 sg13g2_xor2_1
  mux2 sg13g2_mux2_1
  buf sg13g2_buf_4
}
set gate_roles {nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1 a21oi o21ai xor2 mux2 buf}
set flop_roles {ff0 ff1}
set sample_step 4.8

# Run settings
set stage [env_or STAGE]
set expected [env_or SPARE_CLUSTERS]
set report [env_or SPARE_REPORT]
set reach_limit [env_or SPARE_REACH 150]
set damage [env_or SPARE_DAMAGE]

# Spares that a metal-only change took into use, and the gate whose clock a used cluster gate must take
set used {}
set used_file [env_or SPARE_USED]
if {$used_file ne ""} {
  if {![file isfile $used_file]} {
    check_fail "no list of used spares \"$used_file\""
  } else {
    foreach line [split [string trim [read [set channel [open $used_file]]]] "\n"] {
      if {[string trim $line] ne "" && ![string match #* $line]} {
        dict set used [lindex $line 0] 1
      }
    }
    close $channel
  }
}
set used_clock_gate [env_or SPARE_USED_CLOCK]
if {$stage eq "" || ![file isfile $stage]} {
  check_fail "no stage database \"$stage\""
  finish_checks
}
if {![string is integer -strict $expected] || $expected < 0} {
  check_fail "SPARE_CLUSTERS is \"$expected\", not a count of clusters"
  set expected ""
}
if {$report eq ""} {
  check_fail "no report file named in SPARE_REPORT"
}
if {![string is double -strict $reach_limit] || $reach_limit <= 0} {
  check_fail "SPARE_REACH is \"$reach_limit\", not a distance"
  set reach_limit ""
}

load_stage $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "spare: level $level, stage $stage"

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}

proc net_name {net} {
  expr {$net eq "NULL" ? "no net" : [$net getName]}
}

proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

# Signal pins of a master
proc signal_pins {master direction} {
  set key "[$master getName] $direction"
  if {![info exists ::pins_of($key)]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
        lappend pins [$mterm getName]
      }
    }
    set ::pins_of($key) $pins
  }
  return $::pins_of($key)
}

# Kinds of one-input cells
# A cell of one input and one output is a buffer or an inverter by its liberty function, and single
# where it has none; any other cell is other.
proc cell_kind {master} {
  set name [$master getName]
  if {[info exists ::kind_of($name)]} {
    return $::kind_of($name)
  }
  set kind other
  set inputs [signal_pins $master INPUT]
  set outputs [signal_pins $master OUTPUT]
  if {![$master isBlock] && [llength $inputs] == 1 && [llength $outputs] == 1} {
    set kind single
    set pin [lindex [get_lib_pins -quiet */$name/[lindex $outputs 0]] 0]
    if {$pin ne ""} {
      set function [string map {( "" ) "" " " ""} [get_property $pin function]]
      if {$function eq [lindex $inputs 0]} {
        set kind buffer
      } elseif {$function eq "![lindex $inputs 0]"} {
        set kind inverter
      }
    }
  }
  set ::kind_of($name) $kind
  return $kind
}

# Source of a net through one-input cells
# Returns {port NAME INVERSIONS} or {gate INSTANCE INVERSIONS}, or {stop TEXT} where it meets anything else.
proc trace_back {net kinds} {
  set cells 0
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set drivers [net_drivers $net]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
      return [list stop "[$net getName] with [llength $drivers] drivers and [llength [$net getBTerms]] ports"]
    }
    set inst [[lindex $drivers 0] getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      return [list gate $inst $inversions]
    }
    set kind [cell_kind $master]
    if {$kind ni $kinds || [incr cells] > 200} {
      return [list stop "[$inst getName] ([$master getName])"]
    }
    if {$kind eq "inverter"} {
      incr inversions
    }
    set net [pin_net $inst [lindex [signal_pins $master INPUT] 0]]
  }
  return [list stop "an open input"]
}

# Check a pin's source port
proc check_source {inst pin port kinds way} {
  lassign [trace_back [pin_net $inst $pin] $kinds] kind source inversions
  if {$kind eq "gate"} {
    fault "[$inst getName]/$pin reaches no port through $way: it meets the clock gate [$source getName]"
  } elseif {$kind ne "port"} {
    fault "[$inst getName]/$pin reaches no port through $way: it meets $source"
  } elseif {$source ne $port} {
    fault "[$inst getName]/$pin comes from the port $source, not $port"
  } elseif {$inversions % 2} {
    fault "[$inst getName]/$pin takes $port through $inversions inverters"
  }
}

# Chain sinks of a net
proc chain_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
          lappend sinks [list block $inst $index]
        }
      } elseif {$pin eq "SCD" && [is_scan_cell $inst]} {
        lappend sinks [list cell $inst]
      } elseif {[cell_kind $master] in {buffer inverter single}} {
        set out [pin_net $inst [lindex [signal_pins $master OUTPUT] 0]]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $sinks
}

# Spare cells by cluster
# Names are <cluster>_<role>, and no role begins with x_, so a name holding _x_ belongs to an extra cluster.
proc find_clusters {} {
  set clusters {}
  set strays {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    if {![regexp {^(spare_[A-Za-z0-9]+_c[0-9]+_r[0-9]+)_(.+)$} $name -> cluster role]} {
      lappend strays $name
      continue
    }
    if {[regexp {^x_(.+)$} $role -> rest]} {
      set cluster ${cluster}_x
      set role $rest
    }
    dict set clusters $cluster $role $inst
  }
  list $clusters $strays
}

# Faults and verdicts
set faults {}

proc fault {text} {
  lappend ::faults $text
}

proc verdict {text} {
  set count [llength $::faults]
  if {!$count} {
    check_pass $text
  } else {
    foreach item [lrange $::faults 0 19] {
      check_fail $item
    }
    if {$count > 20} {
      check_fail "[expr {$count - 20}] more faults like these"
    }
  }
  set ::faults {}
}

# Farthest row sample from the clusters
# Each row takes the centres in order of their distance from it, so a sample stops at the first centre
# that lies farther from the row than the nearest found.
proc farthest_sample {rows centres step} {
  set step [expr {round($step * $::dbu)}]
  set worst {-1 0 0}
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    set near [lsort -real -index 0 [lmap {cx cy} $centres {list [expr {abs($cy - $y)}] $cx}]]
    set xs {}
    for {set x $x0} {$x < $x1} {incr x $step} {
      lappend xs $x
    }
    lappend xs $x1
    foreach x $xs {
      set nearest Inf
      foreach item $near {
        lassign $item dy cx
        if {$dy >= $nearest} {
          break
        }
        set distance [expr {hypot($x - $cx, $dy)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest $x $y]
      }
    }
  }
  lassign $worst distance x y
  list [microns $distance] [microns $x] [microns $y]
}

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Lift dont_touch off a cell and its nets
proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

# Apply the negative test's damage, never saved
lassign [find_clusters] clusters strays
if {$damage ne ""} {
  set first [lindex [lsort [dict keys $clusters]] 0]
  if {$first eq ""} {
    check_fail "damage $damage: no cluster to damage"
  } elseif {$damage eq "remove_cluster"} {
    dict for {role inst} [dict get $clusters $first] {
      release $inst
      odb::dbInst_destroy $inst
    }
    puts "spare: damage: removed the cluster $first"
  } elseif {$damage eq "float_input"} {
    set inst [$block findInst ${first}_nand2_0]
    if {$inst eq "NULL"} {
      check_fail "damage $damage: no cell ${first}_nand2_0"
    } else {
      release $inst
      [$inst findITerm A] disconnect
      puts "spare: damage: disconnected ${first}_nand2_0/A"
    }
  } else {
    check_fail "unknown damage $damage"
  }
  lassign [find_clusters] clusters strays
}
set names [lsort [dict keys $clusters]]
set spare_cells 0
dict for {cluster cells} $clusters {
  incr spare_cells [dict size $cells]
}
puts "spare: [llength $names] clusters of $spare_cells cells"

# Count the clusters
if {$expected eq ""} {
  check_fail "[llength $names] clusters found, and no count to hold them to"
} elseif {[llength $names] != $expected} {
  check_fail "[llength $names] clusters found, $expected expected"
} else {
  check_pass "$expected clusters"
}

# Check the cells of each cluster
foreach name $strays {
  fault "cell $name belongs to no cluster"
}
dict for {cluster cells} $clusters {
  dict for {role master} $spare_roles {
    if {![dict exists $cells $role]} {
      fault "$cluster lacks its $role"
    } elseif {[set actual [[[dict get $cells $role] getMaster] getName]] ne $master} {
      fault "${cluster}_$role is $actual, not $master"
    }
  }
  dict for {role inst} $cells {
    if {![dict exists $spare_roles $role]} {
      fault "$cluster holds the extra cell [$inst getName] ([[$inst getMaster] getName])"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fault "[$inst getName] is [$inst getPlacementStatus], not FIRM"
    }
  }
}
verdict "every cluster holds its [dict size $spare_roles] cells, all FIRM"

# Check the ties and spare gates
set ties {}
set used_found {}
dict for {cluster cells} $clusters {
  set tie_nets {}
  foreach {role pin} {tielo L_LO tiehi L_HI} {
    set net NULL
    if {[dict exists $cells $role]} {
      set net [pin_net [dict get $cells $role] $pin]
      if {$net eq "NULL"} {
        fault "${cluster}_$role drives no net"
      } elseif {[llength [net_drivers $net]] != 1 || [llength [$net getBTerms]]} {
        fault "${cluster}_$role shares its net [$net getName] with another driver or a port"
        set net NULL
      }
    }
    lappend tie_nets $net
  }
  dict set ties $cluster $tie_nets
  lassign $tie_nets low high
  foreach role $gate_roles {
    if {![dict exists $cells $role]} {
      continue
    }
    set inst [dict get $cells $role]
    set master [$inst getMaster]

    # Check a used gate: every input driven and not tied, its output read
    if {[dict exists $used [$inst getName]]} {
      foreach pin [signal_pins $master INPUT] {
        set net [pin_net $inst $pin]
        if {$net eq "NULL" || $net eq $low || $net eq $high || [llength [net_drivers $net]] + [llength [$net getBTerms]] == 0} {
          fault "[$inst getName]/$pin, in use, is on [net_name $net], not on a driven net"
        }
      }
      foreach pin [signal_pins $master OUTPUT] {
        set net [pin_net $inst $pin]
        if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
          fault "[$inst getName]/$pin, in use, drives nothing"
        }
      }
      dict incr used_found [$inst getName]
      continue
    }
    foreach pin [signal_pins $master INPUT] {
      set net [pin_net $inst $pin]
      if {$net eq "NULL" || ($net ne $low && $net ne $high)} {
        fault "[$inst getName]/$pin is on [net_name $net], not on its cluster's ties"
      }
    }
    foreach pin [signal_pins $master OUTPUT] {
      set net [pin_net $inst $pin]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        fault "[$inst getName]/$pin drives [$net getName]"
      }
    }
  }
}
verdict "ties drive the cluster's own nets, [llength $gate_roles] gates a cluster tied off with outputs open"

# Check the spare flops
set spare_flops {}
set tree_clocked 0
dict for {cluster cells} $clusters {
  lassign [dict get $ties $cluster] low high
  set gated NULL
  if {[dict exists $cells cg]} {
    set gated [pin_net [dict get $cells cg] GCLK]
    if {$gated eq "NULL"} {
      fault "${cluster}_cg drives no clock"
    } elseif {[llength [net_drivers $gated]] != 1 || [llength [$gated getBTerms]]} {
      fault "the clock [$gated getName] of ${cluster}_cg has another driver or a port"
    }
  }
  foreach role $flop_roles {
    if {![dict exists $cells $role]} {
      continue
    }
    set inst [dict get $cells $role]
    dict set spare_flops [$inst getName] $cluster
    set checked [list D $low "the low tie" RESET_B $high "the high tie"]
    if {[dict exists $used [$inst getName]]} {
      set net [pin_net $inst D]
      if {$net eq "NULL" || $net eq $low || $net eq $high || ![llength [net_drivers $net]]} {
        fault "[$inst getName]/D, in use, is on [net_name $net], not on a driven net"
      }
      set checked [list RESET_B $high "the high tie"]
      dict incr used_found [$inst getName]
    }
    foreach {pin net text} $checked {
      set actual [pin_net $inst $pin]
      if {$actual eq "NULL" || $actual ne $net} {
        fault "[$inst getName]/$pin is on [net_name $actual], not on $text"
      }
    }
    check_source $inst SCE scan_en {buffer inverter} "buffers and inverter pairs"

    # Follow the clock back to a gate
    set clock [pin_net $inst CLK]
    lassign [trace_back $clock {buffer inverter}] kind source inversions
    if {$kind ne "gate" || ![dict exists $cells cg] || $source ne [dict get $cells cg]} {
      set from [expr {$kind eq "gate" ? [$source getName] : $kind eq "port" ? "the port $source" : $source}]
      fault "[$inst getName]/CLK is clocked from $from, not from ${cluster}_cg"
    } elseif {$inversions % 2} {
      fault "[$inst getName]/CLK takes ${cluster}_cg/GCLK through $inversions inverters"
    } elseif {$clock ne $gated} {
      incr tree_clocked
    }
  }
}
if {$tree_clocked} {
  puts "spare: $tree_clocked spare flops take their gate's clock through tree cells"
}
verdict "spare flops on their ties, clocked by their own cluster's gate, scan enable from scan_en"

# Check the clock gates
dict for {cluster cells} $clusters {
  if {![dict exists $cells cg]} {
    continue
  }
  set inst [dict get $cells cg]
  set high [lindex [dict get $ties $cluster] 1]
  set net [pin_net $inst GATE]
  check_source $inst SCE test_mode buffer buffers

  # Check a used gate: enabled by the change, clocked from the named gate's tree
  if {[dict exists $used [$inst getName]]} {
    if {$net eq "NULL" || $net eq $high || ![llength [net_drivers $net]]} {
      fault "${cluster}_cg/GATE, in use, is on [net_name $net], not on a driven net"
    }
    lassign [trace_back [pin_net $inst CLK] {buffer inverter single}] kind source inversions
    if {$kind ne "gate" || [$source getName] ne $used_clock_gate || $inversions % 2} {
      fault "${cluster}_cg/CLK, in use, is not clocked from $used_clock_gate through buffers"
    }
    dict incr used_found [$inst getName]
    continue
  }
  if {$net eq "NULL" || $net ne $high} {
    fault "${cluster}_cg/GATE is on [net_name $net], not on the high tie"
  }
  check_source $inst CLK clk {buffer inverter single} "an ungated tree"
}
verdict "clock gates enabled, test enable from test_mode, clock from clk on the ungated tree"

# Account for every used spare
if {[dict size $used]} {
  dict for {name value} $used {
    if {![dict exists $used_found $name]} {
      fault "the used spare $name is no spare gate, flop or clock gate of a cluster"
    }
  }
  verdict "[dict size $used] used spares in use, driven and read; the rest tied and open"
}

# Trace the scan chains
set chain_lengths {}
set chain_spares {}
set on_chain {}
set visited {}
set chain_lines {}
if {[catch {port_bits scan_in} inputs]} {
  fault "no scan input port"
  set inputs {}
}
foreach port $inputs {
  if {![regexp {\[([0-9]+)\]$} $port -> index]} {
    fault "the scan input $port has no index"
    continue
  }
  set net [[$block findBTerm $port] getNet]
  set length 0
  set spares {}
  set through {}
  set whole 0
  while {$net ne "NULL"} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      fault "chain $index forks or breaks after $length scan cells ([llength $sinks] sinks)"
      break
    }
    lassign [lindex $sinks 0] kind sink number
    if {$kind eq "port"} {
      if {$sink eq "scan_out\[$index\]"} {
        set whole 1
      } else {
        fault "chain $index ends at $sink"
      }
      break
    }
    if {$kind eq "block"} {
      if {[$sink getName] in $through} {
        fault "chain $index passes [$sink getName] twice"
        break
      }
      lappend through [$sink getName]
      set net [pin_net $sink "scan_out\[$number\]"]
      continue
    }
    set name [$sink getName]
    if {[dict exists $visited $name]} {
      fault "scan cell $name is on two chains or a loop"
      break
    }
    dict set visited $name $index
    incr length
    if {[dict exists $spare_flops $name]} {
      lappend spares $name
    }
    set net [pin_net $sink Q]
  }
  if {!$whole && $net eq "NULL"} {
    fault "chain $index stops at an open net after $length scan cells"
  }
  if {$whole} {
    foreach name $spares {
      dict set on_chain $name $index
    }
  }
  lappend chain_lengths $length
  lappend chain_spares [llength $spares]
  set line [format "chain %d: %d scan cells, %d spare flops" $index $length [llength $spares]]
  if {[llength $through]} {
    append line ", through [join $through {, }]"
  }
  lappend chain_lines $line
  puts "spare: $line"
}
dict for {name cluster} $spare_flops {
  if {![dict exists $on_chain $name]} {
    fault "spare flop $name is on no chain that ends at its scan output"
  }
}
puts "spare: [dict size $visited] of [llength [scan_cells]] scan cells on the chains"
verdict "[llength $inputs] chains whole, all [dict size $spare_flops] spare flops on them"

# Cluster centres
set centres {}
set boxes {}
dict for {cluster cells} $clusters {
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  dict for {role inst} $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend centres [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
  dict set boxes $cluster [list $x0 $y0 $x1 $y1]
}

# Rows of the level's areas
set rows {}
set partition_low ""
if {$level eq "top"} {
  set partitions [instances_of corner_strip]
  if {![llength $partitions]} {
    check_fail "no partition in the top"
  } else {
    set partition_low [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
    set partition_high [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]
    puts [format "spare: partitions from %.2f to %.2f um" [microns $partition_low] [microns $partition_high]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$level eq "top" && ($partition_low eq "" || ([$box yMax] > $partition_low && [$box yMin] < $partition_high))} {
    continue
  }
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "spare: [llength $rows] rows in the level's areas"

# Check the top's clusters lie in the bands
if {$level eq "top" && $partition_low ne ""} {
  dict for {cluster box} $boxes {
    lassign $box x0 y0 x1 y1
    if {$y1 > $partition_low && $y0 < $partition_high} {
      fault "$cluster lies in the partition row"
    }
  }
  verdict "clusters in the bands above and below the partitions"
}

# Measure the reach
set reach ""
if {![llength $rows] || ![llength $centres]} {
  check_fail "reach: [llength $rows] rows and [llength [dict keys $clusters]] clusters to measure"
} else {
  lassign [farthest_sample $rows $centres $sample_step] reach worst_x worst_y
  set reach_text [format "%.1f um at (%.2f, %.2f)" $reach $worst_x $worst_y]
  puts "spare: farthest row point $reach_text from a cluster"
  if {$reach_limit eq ""} {
    check_fail "reach $reach_text, and no limit to hold it to"
  } elseif {$reach > $reach_limit} {
    check_fail [format "reach %s exceeds %.1f um" $reach_text $reach_limit]
  } else {
    check_pass [format "reach %s, within %.1f um" $reach_text $reach_limit]
  }
}

# Sum the spare area
set spare_area 0.0
dict for {cluster cells} $clusters {
  dict for {role inst} $cells {
    set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
  }
}
set areas [plan_areas]
set cell_area [dict get $areas cells]
set area_text [format "%d spare cells of %.1f um2; standard cells %.1f um2 with them (%d cells), %.1f um2 without (%.2f%% spare)" \
  $spare_cells $spare_area $cell_area [dict get $areas count] [expr {$cell_area - $spare_area}] \
  [expr {$cell_area > 0 ? 100 * $spare_area / $cell_area : 0}]]
puts "spare: area: $area_text"

# Write the report
if {$report ne ""} {
  file mkdir [file dirname $report]
  set out [open $report w]
  puts $out "# Spare cells of $stage ($level)"
  if {$damage ne ""} {
    puts $out "damage: $damage"
  }
  puts $out "clusters: [llength $names], expected [expr {$expected eq "" ? "none given" : $expected}]"
  puts $out "cells: $spare_cells"
  puts $out [format "spare area: %.1f um2" $spare_area]
  puts $out [format "standard-cell area: %.1f um2 with the spares, %.1f um2 without" $cell_area [expr {$cell_area - $spare_area}]]
  if {$reach ne ""} {
    puts $out "reach: $reach_text, limit $reach_limit um"
  }
  if {[dict size $used]} {
    puts $out "used spares by cluster, and the gates left tied:"
    dict for {cluster cells} $clusters {
      set taken {}
      set left 0
      dict for {role inst} $cells {
        if {[dict exists $used [$inst getName]]} {
          lappend taken $role
        } elseif {$role in $gate_roles} {
          incr left
        }
      }
      if {[llength $taken]} {
        puts $out "  $cluster: used [join [lsort $taken] { }]; $left gates left"
      }
    }
  }
  puts $out "chain lengths: [join $chain_lengths { }]"
  puts $out "spare flops per chain: [join $chain_spares { }]"
  foreach line $chain_lines {
    puts $out $line
  }
  puts $out "failed checks: [llength $check_failures]"
  close $out
  puts "spare: report in $report"
}

finish_checks
