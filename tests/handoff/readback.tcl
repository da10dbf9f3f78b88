# Read-back of a level's abstract and netlist

set failures 0
proc fail {text} {
  puts "readback: FAIL $text"
  incr ::failures
}
proc pass {text} {
  puts "readback: pass $text"
}

# Take a setting from the environment, or stop
proc setting {name} {
  if {![info exists ::env($name)]} {
    puts "readback: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

set top [setting READBACK_TOP]
set abstract [setting READBACK_ABSTRACT]
set netlist [setting READBACK_NETLIST]
set supply_netlist [setting READBACK_SUPPLY_NETLIST]
foreach file [list {*}[setting READBACK_LEFS] $abstract $netlist] {
  if {![file readable $file]} {
    puts "readback: FAIL missing $file"
    exit 1
  }
}

# Read the kit, the macros and the abstract
foreach lef [setting READBACK_LEFS] {
  read_lef $lef
}
read_lef $abstract
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  puts "readback: FAIL $abstract holds no macro $top"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "readback: %s is %.2f by %.2f um, class %s" $top [expr {double($width) / $dbu}] \
  [expr {double($height) / $dbu}] [$master getType]]
if {[$master getType] ne "BLOCK"} {
  fail "$top is of class [$master getType], not BLOCK"
}

# Sort the abstract's pins into signals and supplies, with the layers of their shapes
set signal_pins {}
set layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes $box
    }
  }
  if {![llength $shapes]} {
    fail "pin $name has no shape"
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    set supply_shapes($name) $shapes
    continue
  }
  lappend signal_pins $name
  foreach box $shapes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      fail "pin $name has a shape off the routing layers"
    } else {
      dict incr layers [$layer getName]
    }
  }
}
puts "readback: [llength $signal_pins] signal pins, shapes by layer: $layers"
pass "every signal pin of $top has shapes on routing layers"

# Check each supply pin's use, layer and edges
proc edges_of {box width height} {
  set edges {}
  if {[$box xMin] == 0} { lappend edges west }
  if {[$box xMax] == $width} { lappend edges east }
  if {[$box yMax] == $height} { lappend edges north }
  if {[$box yMin] == 0} { lappend edges south }
  return $edges
}

set expected_supplies {}
foreach entry [setting READBACK_SUPPLIES] {
  lassign [split $entry :] name use layer sides
  lappend expected_supplies $name
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "no supply pin $name"
    continue
  }
  if {[$mterm getSigType] ne $use} {
    fail "$name is of use [$mterm getSigType], not $use"
  }
  set counts {}
  foreach box $supply_shapes($name) {
    if {[[$box getTechLayer] getName] ne $layer} {
      fail "$name has a shape on [[$box getTechLayer] getName], not $layer"
    }
    foreach edge [edges_of $box $width $height] {
      dict incr counts $edge
    }
  }
  set missing {}
  foreach side [split $sides +] {
    if {$side ne "" && ![dict exists $counts $side]} {
      lappend missing $side
    }
  }
  if {[llength $missing]} {
    fail "$name has no shape on the [join $missing { and }] edge"
  } elseif {[dict exists $counts west] && [dict exists $counts east] \
      && [dict get $counts west] != [dict get $counts east]} {
    fail "$name has [dict get $counts west] shapes at the west edge and [dict get $counts east] at the east"
  } else {
    pass "$name: [llength $supply_shapes($name)] shapes on $layer, at the edges [expr {[dict size $counts] ? $counts : {none}}]"
  }
}
foreach name [array names supply_shapes] {
  if {$name ni $expected_supplies} {
    fail "unexpected supply pin $name"
  }
}

# List the obstructions by layer
set blocked {}
foreach box [$master getObstructions] {
  dict incr blocked [[$box getTechLayer] getName]
}
if {![dict size $blocked]} {
  fail "$top has no obstruction"
} else {
  pass "obstructions by layer: $blocked"
}

# Link the netlist against the kit and the macros
read_verilog $netlist
if {[catch {link_design $top} message]} {
  puts "readback: FAIL $netlist does not link: $message"
  exit 1
}
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
set instances [$block getInsts]
puts "readback: $netlist linked, [llength $ports] ports, [llength $instances] instances"

# Compare the netlist's ports with the abstract's pins: signals alone, or with the supplies
set expected [lsort $signal_pins]
if {$supply_netlist} {
  set expected [lsort [concat $signal_pins $expected_supplies]]
}
set extra [lmap port $ports {expr {$port in $expected ? [continue] : $port}}]
set absent [lmap pin $expected {expr {$pin in $ports ? [continue] : $pin}}]
if {[llength $extra] || [llength $absent]} {
  fail "ports and pins differ: only in the netlist [lrange $extra 0 4], only in the abstract [lrange $absent 0 4]"
} else {
  pass "the netlist's [llength $ports] ports are the abstract's pins"
}

# Count the macros by master
set found {}
foreach inst $instances {
  if {[[$inst getMaster] isBlock]} {
    dict incr found [[$inst getMaster] getName]
  }
}
set wanted {}
foreach entry [setting READBACK_MACROS] {
  lassign [split $entry :] name count
  dict set wanted $name $count
}
if {[lsort -stride 2 $found] ne [lsort -stride 2 $wanted]} {
  fail "macros by master: $found, expected $wanted"
} else {
  pass "macros by master: $found"
}

# Find instances whose supply pins a netlist with supplies leaves open
if {$supply_netlist} {
  set open 0
  foreach inst $instances {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    fail "$open supply pins of instances are open"
  } else {
    pass "every instance's supply pins are connected"
  }
}

puts "readback: $failures failed"
exit [expr {$failures > 0}]
