# Route of the nets that a metal-only ECO changed

source [file dirname [info script]]/../lib/checks.tcl
set started [clock milliseconds]

# Seconds since the start
proc elapsed {} {
  format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# Sorted shapes of a held net
proc held_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [list [$via getName] {*}[$box getViaXY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lsort $shapes
}

# Cells, masters and places
proc placements {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  lsort $cells
}

# Read the design
set_thread_count $::env(THREADS)
read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]
puts "route: read $::env(ROUTE_DEF), [llength [$block getNets]] nets, [elapsed] s"

# Check the tracks
# The top makes its own tracks on the cells' grid, which only the DEF carries.
set tech [ord::get_db_tech]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {[$block findTrackGrid [$tech findLayer $name]] eq "NULL"} {
    error "route: $::env(ROUTE_DEF) has no tracks on $name"
  }
}

# Read the changed nets
set changed {}
set stream [open $::env(ROUTE_NETS)]
foreach name [split [read $stream] \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "route: $name of $::env(ROUTE_NETS) is no signal net of $::env(ROUTE_DEF)"
  }
  dict set changed $name $net
}
close $stream
if {![dict size $changed]} {
  error "route: no net in $::env(ROUTE_NETS)"
}

# Drop leftover wire
set leftovers 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr leftovers
  }
}
puts "route: [dict size $changed] changed nets, $leftovers of them with old wire dropped"

# Keep the antenna cure to metal
# Where jumpers fall short, the router's antenna cure adds diodes, which a metal-only change can't take; on
# dont_touch nets it adds none.
dict for {name net} $changed {
  $net setDoNotTouch true
}

# Hold every other net
# The router moves other nets' regular wires to make way, FIXED or dont_touch ones too, but routes around
# special wires. Each held net becomes special, with its wire's shapes as special wire; vias stay vias at
# their origins, so that the router sees their cuts.
set held {}
set wired 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $changed $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "route: $name has no wire and is not listed as changed"
  }
  $net setSpecial
  dict set held $name {}
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  dict set held $name [held_shapes $net]
  incr wired
}
puts "route: [dict size $held] nets held, $wired of them with $shapes shapes as special wire, [elapsed] s"

# Note the cells
set cells [placements]

# Route globally on Metal2 to Metal5, the layers release 1.3 routes its signals on below the upper masks
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -verbose
puts "route: global route done, [elapsed] s"

# Route in detail
set base [file rootname $::env(ROUTE_OUT)]
detailed_route -output_drc ${base}_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
set violations [detailed_route_num_drvs]
puts "route: detailed route done, $violations violations, [elapsed] s"

# Check the router's count
if {$violations} {
  check_fail "$violations routing violations, listed in ${base}_drc.rpt"
} else {
  check_pass "no routing violation"
}

# Check wire and layers
set top_level [[$tech findLayer Metal5] getRoutingLevel]
set routed 0
set high {}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      check_fail "$name has no wire"
    }
    continue
  }
  incr routed
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {![$shape isVia]} {
      set layer [$shape getTechLayer]
    } elseif {[$shape getTechVia] ne "NULL"} {
      set layer [[$shape getTechVia] getTopLayer]
    } else {
      set layer [[$shape getVia] getTopLayer]
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend high $name
      break
    }
  }
}
if {[llength $high]} {
  check_fail "[llength $high] changed nets reach above Metal5: [join $high {, }]"
} else {
  check_pass "$routed changed nets routed, none above Metal5"
}

# Check for opens
if {[design_is_routed -verbose]} {
  check_pass "no open"
} else {
  check_fail "opens, listed above"
}

# Check the antennas
# The check passes over special nets, so it counts the changed nets alone.
check_antenna_count ${base}_antennas.rpt

# Check the held wires
set moved 0
dict for {name before} $held {
  if {[held_shapes [$block findNet $name]] ne $before} {
    incr moved
  }
}
if {$moved} {
  check_fail "$moved held nets changed their wire"
} else {
  check_pass "[dict size $held] held nets unchanged"
}

# Check the cells
if {[placements] ne $cells} {
  check_fail "cells moved or were added"
} else {
  check_pass "[llength $cells] cells unchanged"
}

# Give the held nets back without wire
# The splice takes their wiring from the edited DEF, and the DEF writer refuses special wire of the odd
# widths that some patches have.
foreach name [dict keys $held] {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $::env(ROUTE_OUT)
puts "route: wrote $::env(ROUTE_OUT), [elapsed] s"
finish_checks
