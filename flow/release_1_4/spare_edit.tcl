# Corners-only change on the release 1.3 spares

source flow/corner_detector/setup.tcl

load_stage $::env(ECO_START)
set block [ord::get_db_block]
source $::env(ECO_CHANGE)
set reports $::env(BUILD)/reports
file mkdir $reports

# Collect every net whose pins change
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc move_pin {inst_name pin_name net_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin_name"
  }
  set old_net [$iterm getNet]
  touch $old_net
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old_net ne "NULL"} {
    set old_held [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
  }
  $iterm disconnect
  set net [net_named $net_name]
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  if {$old_net ne "NULL"} {
    $old_net setDoNotTouch $old_held
  }
  $inst setDoNotTouch $held
  touch $net
}

# Take each chosen spare gate into use: inputs off their ties, output onto its new net
set used 0
foreach entry $spare_gates {
  lassign $entry inst_name master connections
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![string match spare_* $inst_name] || [[$inst getMaster] getName] ne $master} {
    error "eco: $inst_name is not a spare $master"
  }
  foreach {pin_name net_name} $connections {
    move_pin $inst_name $pin_name $net_name
  }
  incr used
}
puts "eco: $used spare gates taken into use"

# Move the changed inputs onto the new values
set moved 0
foreach entry $changed_inputs {
  lassign $entry inst_name pin_name net_name
  move_pin $inst_name $pin_name $net_name
  incr moved
}
puts "eco: $moved inputs moved onto new nets"

# Find the leaf nets of the register clock: nets below the AXI clock gate that reach registers or gates alone
proc clock_leaves {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    set branches 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set output [lindex [lmap term [$master getMTerms] {
        expr {[$term getIoType] eq "OUTPUT" ? [$term getName] : [continue]}
      }] 0]
      if {[$master isSequential] || [string match *lgcp* [$master getName]] || $output eq ""} {
        incr sinks
      } elseif {[string match *buf* [$master getName]] || [string match *inv* [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm $output] getNet]
        incr branches
      }
    }
    if {$sinks && !$branches} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Clock the CTRL cluster's gate from the nearest leaf of the register clock, in metal
set gate_name $::env(ECO_CONTROL_GATE)
set root_gate $::env(ECO_CLOCK_ROOT)
set gate [$block findInst $gate_name]
set root [[[$block findInst $root_gate] findITerm GCLK] getNet]
set gate_place [$gate getLocation]
# Take only a leaf whose buffer is strong, so that the gate's pin and wire barely delay that leaf's registers
set best ""
foreach leaf [clock_leaves $root] {
  set driver [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  if {$driver eq "" || ![regexp {_([0-9]+)$} [[$driver getMaster] getName] -> strength] || $strength < 4} {
    continue
  }
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set place [[$iterm getInst] getLocation]
    set gap [expr {abs([lindex $place 0] - [lindex $gate_place 0]) + abs([lindex $place 1] - [lindex $gate_place 1])}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap [$leaf getName] [[$iterm getInst] getName]]
    }
  }
}
if {$best eq ""} {
  error "eco: no leaf of the register clock below $root_gate"
}
lassign $best gap leaf_name neighbour
set old_clock [[[$gate findITerm CLK] getNet] getName]
move_pin $gate_name CLK $leaf_name
set dbu [$block getDbUnitsPerMicron]
puts [format "eco: %s/CLK moved from %s to %s, whose sink %s is %.1f um away" $gate_name $old_clock $leaf_name \
  $neighbour [expr {double($gap) / $dbu}]]

# List the spares in use
set used_file [open $::env(ECO_USED) w]
foreach name [lsort [concat [lmap entry $spare_gates {lindex $entry 0}] $gate_name $::env(ECO_CONTROL_FLOP)]] {
  puts $used_file $name
}
close $used_file

# Take the wires off the changed nets, and list them for the router
set names [lsort [dict keys $touched]]
set list_file [open $::env(ECO_NETS) w]
foreach name $names {
  set net [dict get $touched $name]
  puts $list_file $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $list_file
puts "eco: [llength $names] nets to route, listed in $::env(ECO_NETS)"

write_def $::env(ECO_DEF)
write_verilog $::env(ECO_NETLIST)
puts "eco: wrote $::env(ECO_DEF) and $::env(ECO_NETLIST)"
