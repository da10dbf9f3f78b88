# Top level functional ECO

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/../lib/stage_report.tcl
source [file dirname [info script]]/clock_tree.tcl
set block_name corner_detector
set output $::env(ECO_OUTPUT)
set reports $::env(BUILD)/reports
file mkdir $reports
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fanout_limit 8

# Load the start, with the tree held as built
load_stage $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
set_dont_use $::env(DONT_USE_CELLS)
set parasitics [env_or ECO_PARASITICS]
foreach {corner spef} $parasitics {
  read_spef -corner $corner $spef
}
if {![llength $parasitics]} {
  read_wires [file rootname $::env(ECO_START)].spef
}
report_stage reports/${output}_start
global_route -start_incremental

# Note the start's cells, their places and placement status, and the cells held: every cell of the start, or
# those that ECO_HELD lists (the release's, when this runs again on its own result)
set before [cell_places]
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set held {}
if {[env_or ECO_HELD] ne ""} {
  set file [open $::env(ECO_HELD)]
  foreach name [split [string trim [read $file]] \n] {
    dict set held $name 1
  }
  close $file
} else {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set held [$inst getName] 1
    }
  }
}

# A net's pins, sorted by name
proc pin_names {net} {
  set terms [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
  lappend terms {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  lsort $terms
}

# Each signal net's pins, to find later which nets kept theirs
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [pin_names $net]
    }
  }
  return $pins
}

# Whether a net of the start keeps the pins it had there
proc kept_pins {net} {
  set name [$net getName]
  expr {[dict exists $::start_pins $name] && [pin_names $net] eq [dict get $::start_pins $name]}
}

# Set a net's wire aside and let its shapes stand as a special net's fixed wires, which the router neither moves
# nor routes. A clock wire on the clock layers keeps its neighbouring tracks free of new wires: it stands one
# pitch wider on each side while the router runs. Where a release wire lies on such a track, the router counts
# the overlap of the two fixed shapes as a violation of its own; the check of the whole layout after
# release_wires judges the real wires.
proc hold_net {net {shapes 1}} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  if {$wire ne "NULL" && $shapes} {
    set shape $::wire_shape
    set itr $::wire_shapes
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
        continue
      }
      set layer [$shape getTechLayer]
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if {[$net getSigType] eq "CLOCK" && [$layer getName] in $::clock_layers} {
        set pitch [$layer getPitch]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set y0 [expr {$y0 - $pitch}]
          set y1 [expr {$y1 + $pitch}]
        } else {
          set x0 [expr {$x0 - $pitch}]
          set x1 [expr {$x1 + $pitch}]
        }
      }
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    }
  }
  if {$wire ne "NULL"} {
    $wire detach
  }
  $net setSpecial
  return [list $net $wire $swire]
}

# The pins of the nets still to be routed, each widened by ECO_PIN_CLEARANCE um (none by default), in buckets of
# 4 um
proc pin_buckets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {round([env_or ECO_PIN_CLEARANCE 0] * $dbu)}]
  set bucket [expr {4 * $dbu}]
  set buckets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        set x0 [expr {[$box xMin] - $clearance}]
        set y0 [expr {[$box yMin] - $clearance}]
        set x1 [expr {[$box xMax] + $clearance}]
        set y1 [expr {[$box yMax] + $clearance}]
        for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
          for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
            dict lappend buckets $bx,$by [list $x0 $y0 $x1 $y1]
          }
        }
      }
    }
  }
  return [list $bucket $buckets]
}

# Whether a net's wires or vias on Metal1 and Metal2 cover one of those pins; held there, they would shut it in
# (DRT-0073)
proc covers_pins {net pins} {
  lassign $pins bucket buckets
  set shape $::wire_shape
  set itr $::wire_shapes
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via ne "NULL" ? [$via getBottomLayer] : [[$shape getVia] getBottomLayer]}]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getName] ni {Metal1 Metal2}} {
      continue
    }
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        if {![dict exists $buckets $bx,$by]} {
          continue
        }
        foreach box [dict get $buckets $bx,$by] {
          lassign $box px0 py0 px1 py1
          if {$x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# The router may move wires that are already there to make way for new ones. Hold every routed net that kept
# its pins since the start, unless it covers a pin to be routed: its shapes stand as a special net's fixed
# wires while the router runs, and its own wire is set aside and put back unchanged afterwards (release_wires).
proc hold_wires {} {
  set held {}
  set near 0
  set pins [pin_buckets]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || ![kept_pins $net]} {
      continue
    }
    if {[covers_pins $net $pins]} {
      incr near
      continue
    }
    lappend held [hold_net $net]
  }
  puts "eco: [llength $held] routed nets held as they are while the router runs, $near over pins to be routed left free"
  return $held
}

proc release_wires {held} {
  foreach item $held {
    lassign $item net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    if {$wire ne "NULL"} {
      $wire attach $net
    }
  }
}

# Route the new and changed nets in detail with the others held: first the clock nets, with the signal nets
# set aside, then the signal nets, with the routed clock nets held too, so that no new signal wire runs on a
# track beside the wire of a held clock net. The clock nets whose wires cover a pin still to be routed are left
# free in the signal pass, so a new signal wire may run beside those, with no such margin. Then count the
# violations of the whole layout.
proc route_changed {} {
  set held [hold_wires]
  set aside {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      lappend aside [hold_net $net 0]
    }
  }
  # The new clock nets and those whose pins changed keep twice the spacing on the clock layers, from the held
  # wires too. A release clock net left free over a pin to be routed keeps its rule.
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule eco_clock_spacing]
  if {$rule eq "NULL"} {
    create_ndr -name eco_clock_spacing -spacing {Metal4 *2 Metal5 *2}
    set rule [$block findNonDefaultRule eco_clock_spacing]
  }
  set spaced 0
  set free 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[kept_pins $net]} {
      incr free
    } else {
      $net setNonDefaultRule $rule
      incr spaced
    }
  }
  puts "eco: routing the clock nets, $spaced of them new or changed at twice the spacing and $free of the start's\
    left free, with [llength $aside] signal nets set aside"
  detailed_route -skip_antennas -output_drc $::reports/${::output}_route_clock_drc.rpt -verbose 1
  release_wires $aside
  set clocks {}
  set near 0
  set pins [pin_buckets]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      if {[covers_pins $net $pins]} {
        incr near
      } else {
        lappend clocks [hold_net $net]
      }
    }
  }
  puts "eco: routing the signal nets, [llength $clocks] routed clock nets held, $near over pins to be routed left free"
  detailed_route -skip_antennas -output_drc $::reports/${::output}_route_drc.rpt -verbose 1
  release_wires $clocks
  release_wires $held
  detailed_route -check_only -output_drc $::reports/${::output}_drc.rpt -verbose 1
}

set start_pins [net_pins]
set wire_shape [odb::dbShape]
set wire_shapes [odb::dbWireShapeItr]
set clock_layers {Metal4 Metal5}

# Database names escape the brackets of bit names
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start"
  }
  return $inst
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# A cell that repeats a scan path: a buffer, a delay cell, or one of the inverter pairs that repair inserts
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]
    || [string match sg13g2_inv_* $master]}
}

# A cell that reads a port is its buffer, and stays
proc reads_port {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      return 1
    }
  }
  return 0
}

proc is_leaf_cell {inst} {
  set master [$inst getMaster]
  expr {[$master getType] ne "CORE" || [$master isSequential] || [string match *lgcp* [$master getName]]
    || [$master findMTerm CLK] ne "NULL"}
}

# Give the new logic its nets
set eco_cells {}
set eco_leaves {}
set eco_roots {}
if {[env_or ECO_CHANGE] ne ""} {
  source $::env(ECO_CHANGE)
}
set new_cells {}
set new_nets {}
set inserted_registers {}
set inserted_gates {}
foreach cell $eco_cells {
  foreach {pin net} [lindex $cell 3] {
    if {![string match @* $net] && ![dict exists $new_nets $net]} {
      dict set new_nets $net [odb::dbNet_create $block [db_name $net]]
    }
  }
}
foreach leaf $eco_leaves {
  dict set leaf_of [lindex $leaf 0] [lrange $leaf 1 end]
}

# Count what misses setup by the margin, hold, or a limit
set setup_margin [env_or ECO_SETUP_MARGIN 0.3]
set hold_margin [env_or ECO_HOLD_MARGIN 0.05]
proc count_misses {} {
  set misses 0
  foreach scene [sta::scenes] {
    set name [$scene name]
    if {[sta::worst_slack -max -scene $name] < $::setup_margin || [sta::worst_slack -min -scene $name] < $::hold_margin} {
      incr misses
    }
  }
  incr misses [sta::max_slew_violation_count]
  incr misses [sta::max_capacitance_violation_count]
  incr misses [sta::max_fanout_violation_count]
  dict for {scene slack} [shift_hold_slacks] {
    if {$slack < $::hold_margin} {
      incr misses
    }
  }
  return $misses
}

# Without a change, only mend what misses, and keep the layout where nothing does
proc finish_stage {} {
  save_stage $::output
  write_verilog $::env(BUILD)/$::output.v
  extract_wires $::env(BUILD)/$::output.spef
  report_stage reports/$::output
  if {[file exists $::reports/${::output}_drc.rpt]} {
    check_route_violations $::reports/${::output}_drc.rpt
  }
  check_antenna_count $::reports/${::output}_antennas.txt
  check_fanout_limit $::fanout_limit
  check_top_supplies
  finish_checks
}
if {![llength $eco_cells]} {
  set misses [count_misses]
  puts "eco: $misses corners and limits to mend, setup margin $setup_margin ns, hold margin $hold_margin ns"
  if {!$misses} {
    if {[file exists [file rootname $::env(ECO_START)]_drc.rpt]} {
      file copy -force [file rootname $::env(ECO_START)]_drc.rpt $reports/${output}_drc.rpt
    }
    finish_stage
    exit
  }
}

# Take the south band's filler out; the band ends at the partitions' lower edge
set band_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "corner_strip"} {
    set low [[$inst getBBox] yMin]
    set band_top [expr {$band_top == 0 ? $low : min($band_top, $low)}]
  }
}
set removed_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" && [[$inst getBBox] yMax] <= $band_top} {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
puts [format "eco: removed %d filler cells below y = %.2f um" $removed_fill [expr {double($band_top) / $dbu}]]

# Free the inputs that the change drives, and delete the gates that fed only them
set root_terms {}
foreach root $eco_roots {
  lassign $root inst_name pin target
  if {$inst_name eq "port"} {
    set bterm [$block findBTerm $pin]
    lappend root_terms [list bterm $bterm $target $pin]
  } else {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: no pin $pin on $inst_name"
    }
    lappend root_terms [list iterm $iterm $target "$inst_name/$pin"]
  }
}

# A gate goes when each of its loads is a freed input or another gate that goes
set cone {}
set work {}
foreach term $root_terms {
  lassign $term kind object
  set net [$object getNet]
  if {$net ne "NULL"} {
    lappend work $net
  }
}
while {[llength $work]} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[is_leaf_cell $inst] || [dict exists $cone [$inst getName]] || [$inst isDoNotTouch] || [reads_port $inst]} {
    continue
  }
  dict set cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend work [$iterm getNet]
    }
  }
}
set freed {}
foreach term $root_terms {
  dict set freed [lindex $term 1] 1
}
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $cone {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        if {![dict exists $freed $bterm]} {
          dict unset cone $name
          set changed 1
          break
        }
      }
      if {![dict exists $cone $name]} {
        break
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [dict exists $freed $load]} {
          continue
        }
        if {![dict exists $cone [[$load getInst] getName]]} {
          dict unset cone $name
          set changed 1
          break
        }
      }
      if {![dict exists $cone $name]} {
        break
      }
    }
  }
}

# Delete them, and the nets that are left with nothing
foreach term $root_terms {
  lassign $term kind object
  if {$kind eq "iterm"} {
    $object disconnect
  }
}
set deleted_names [lsort [dict keys $cone]]
set touched_nets {}
dict for {name inst} $cone {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
set dropped_nets 0
dict for {name net} $touched_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped_nets
  }
}
puts "eco: deleted [llength $deleted_names] cells that fed only the changed inputs, and $dropped_nets nets"
set file [open $reports/${output}_deleted.txt w]
puts $file [join $deleted_names \n]
close $file

# Every net of the start that a signal of the change can be read from: its driver's net and what buffers
# repeat it
proc tree_nets {net} {
  set nets [list $net]
  set work [list $net]
  while {[llength $work]} {
    set current [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set out [[$iterm getInst] findITerm X]
        if {[$out getNet] ne "NULL" && [lsearch -exact $nets [$out getNet]] < 0} {
          lappend nets [$out getNet]
          lappend work [$out getNet]
        }
      }
    }
  }
  return $nets
}

# The start's net that a leaf of the change names
proc leaf_source {leaf} {
  set block [ord::get_db_block]
  lassign $leaf kind name pin
  switch $kind {
    port {
      set port_net [[$block findBTerm $name] getNet]
      set net ""
      foreach iterm [$port_net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
          set net [[[$iterm getInst] findITerm X] getNet]
          break
        }
      }
      if {$net eq ""} {
        error "eco: port $name has no buffer for the new loads to share"
      }
    }
    pin {
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: no pin $pin on $name"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[db_name $name]_[string map {[ _ ] _} $pin]"]
        $iterm connect $net
      }
    }
    tie {
      set net [start_tie_net $name]
    }
    default {
      error "eco: leaf $leaf is not a signal"
    }
  }
  return $net
}

# Create the new cells; registers as scan twins, on the scan enable
set clock_sinks {}
set scan_enable_sinks {}
set leaf_loads {}
foreach cell $eco_cells {
  lassign $cell name master kind connections
  if {$kind eq "register"} {
    set master [dict get $::scan_twins $master]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  dict set new_cells [$inst getName] $inst
  if {$kind eq "register"} {
    lappend inserted_registers $inst
    lappend scan_enable_sinks [$inst findITerm SCE]
  } elseif {$kind eq "gate"} {
    lappend inserted_gates $inst
  }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {[string match @* $net]} {
      set leaf [dict get $leaf_of $net]
      if {[string match clock_* [lindex $leaf 0]]} {
        # A clock gate's own output is its branch's source, which the tree below connects
        if {![$iterm isOutputSignal]} {
          lappend clock_sinks [list $iterm $leaf]
        }
        continue
      }
      lappend leaf_loads [list $iterm $leaf]
      $iterm connect [leaf_source $leaf]
    } else {
      $iterm connect [dict get $new_nets $net]
    }
  }
}

# Rewire the freed inputs; a port gets a buffer of its own, as every port has
set port_buffers 0
foreach term $root_terms {
  lassign $term kind object target label
  if {[string match @* $target]} {
    set net [leaf_source [dict get $leaf_of $target]]
  } else {
    set net [dict get $new_nets $target]
  }
  if {$kind eq "iterm"} {
    $object connect $net
  } else {
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] [db_name eco_port_$label]]
    dict set new_cells [$buffer getName] $buffer
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect [$object getNet]
    incr port_buffers
  }
}
puts "eco: [dict size $new_cells] cells added: [llength $inserted_registers] registers,\
  [llength $inserted_gates] clock gates, $port_buffers port buffers"

# Hang the loads of a new tie cell on the start's tree of that tie, as the release's registers hang on it, and
# drop the new tie; the nearest branch with room is taken later, with the other leaf loads
proc start_tie_net {master} {
  set found ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master || [dict exists $::new_cells [$inst getName]]} {
      continue
    }
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {$net ne "NULL" && ($found eq "" || [llength [tree_nets $net]] > [llength [tree_nets $found]])} {
      set found $net
    }
  }
  return $found
}

set joined_ties 0
foreach name [dict keys $new_cells] {
  set inst [dict get $new_cells $name]
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  set source [start_tie_net $master]
  if {$source eq ""} {
    error "eco: the start has no $master to share"
  }
  set out [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
  set net [$out getNet]
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $source
      lappend leaf_loads [list $load [list tie $master]]
      incr joined_ties
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  dict unset new_cells $name
}
puts "eco: $joined_ties tie loads joined to the start's tie trees"

# Hold the start's cells in place while the new ones are placed
proc hold_start {hold} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::new_cells [$inst getName]] && [dict exists $::start_status [$inst getName]]} {
      $inst setPlacementStatus [expr {$hold ? "FIRM" : [dict get $::start_status [$inst getName]]}]
    }
  }
}

# Start each new cell at the mean of the pins it reaches, the new cells' own as they settle
proc spread_new_cells {cells rounds} {
  set block [ord::get_db_block]
  foreach inst $cells {
    set at([$inst getName]) ""
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [load_count $net] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst} {
            continue
          }
          if {[info exists at([$peer getName])]} {
            if {$at([$peer getName]) ne ""} {
              lappend xs [lindex $at([$peer getName]) 0]
              lappend ys [lindex $at([$peer getName]) 1]
            }
          } elseif {[$peer isPlaced]} {
            lassign [pin_center $other] x y
            lappend xs $x
            lappend ys $y
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {[llength $xs]} {
        set next([$inst getName]) [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
      }
    }
    foreach inst $cells {
      if {[info exists next([$inst getName])]} {
        set at([$inst getName]) $next([$inst getName])
      }
    }
  }
  set placed [lmap inst $cells {expr {$at([$inst getName]) ne "" ? $at([$inst getName]) : [continue]}}]
  foreach inst $cells {
    if {$at([$inst getName]) eq ""} {
      if {![llength $placed]} {
        error "eco: [$inst getName] reaches no placed pin"
      }
      set at([$inst getName]) [list [expr {round([mean [lmap p $placed {lindex $p 0}]])}] \
        [expr {round([mean [lmap p $placed {lindex $p 1}]])}]]
    }
    lassign $at([$inst getName]) x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {min($y, $::band_top - 4000)}]
    $inst setPlacementStatus PLACED
  }
}

proc place_new_cells {} {
  hold_start 1
  detailed_placement
  hold_start 0
}

spread_new_cells [dict values $new_cells] 40
place_new_cells

# Move each load of a leaf to the copy of its signal nearest to it, within the fanout limit
proc nearest_net {nets point} {
  set best ""
  set best_distance 0
  foreach net $nets {
    if {[load_count $net] >= $::fanout_limit} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isPlaced]} {
        set d [distance [pin_center $iterm] $point]
        if {$best eq "" || $d < $best_distance} {
          set best $net
          set best_distance $d
        }
      }
    }
  }
  return $best
}

set moved_loads 0
foreach load $leaf_loads {
  lassign $load iterm leaf
  set source [leaf_source $leaf]
  set nets [tree_nets $source]
  if {[llength $nets] < 2} {
    continue
  }
  $iterm disconnect
  set net [nearest_net $nets [pin_center $iterm]]
  if {$net eq ""} {
    set net $source
  }
  $iterm connect $net
  incr moved_loads
}
puts "eco: $moved_loads loads moved to the nearest copy of their signal"

# Join the scan enable at the nearest branch of its tree
set enable_nets {}
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce ne "NULL" && [$inst findITerm SCD] ne "NULL" && ![dict exists $new_cells [$inst getName]]} {
    if {[$sce getNet] ne "NULL"} {
      dict set enable_nets [[$sce getNet] getName] [$sce getNet]
    }
  }
}
foreach iterm $scan_enable_sinks {
  set net [nearest_net [dict values $enable_nets] [pin_center $iterm]]
  if {$net eq ""} {
    error "eco: every branch of the scan enable is full"
  }
  $iterm connect $net
}

# Clock nets of a source, with their polarity: the port clk or a clock gate, through the tree's buffers and
# inverters, stopping at clock gates
proc clock_tree_nets {net} {
  set found [list [list $net 0]]
  set work [list [list $net 0]]
  while {[llength $work]} {
    lassign [lindex $work 0] current polarity
    set work [lrange $work 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        continue
      }
      set out [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
      set next [$out getNet]
      if {$next eq "NULL"} {
        continue
      }
      set flip [expr {[string match sg13g2_inv_* $master] ? !$polarity : $polarity}]
      lappend found [list $next $flip]
      lappend work [list $next $flip]
    }
  }
  return $found
}

# Registers under a clock gate. A gate that drives a whole clock's tree, as the AXI clock's does, is no model
# for a new gate, whose registers would then be clocked ahead of the others.
proc gate_sinks {gate} {
  if {[info exists ::gate_sink_count([$gate getName])]} {
    return $::gate_sink_count([$gate getName])
  }
  set count 0
  set net [[$gate findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    foreach item [clock_tree_nets $net] {
      foreach iterm [[lindex $item 0] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
          incr count
        }
      }
    }
  }
  set ::gate_sink_count([$gate getName]) $count
  return $count
}

# Nets of a tree that clock sinks of one kind (registers or gates) in true polarity
proc sink_nets {source gates} {
  set nets {}
  foreach item [clock_tree_nets $source] {
    lassign $item net polarity
    if {$polarity} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set is_gate [string match *lgcp* [[[$iterm getInst] getMaster] getName]]
      if {$is_gate && [gate_sinks [$iterm getInst]] > 64} {
        continue
      }
      if {$is_gate == $gates && ![dict exists $::new_cells [[$iterm getInst] getName]]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# Add a clock cell like a tree's, driven by a net, at the middle of its sinks
proc add_clock_cell {name master input sinks} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  $input setSigType CLOCK
  set out_pin [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
  [$inst findITerm A] connect $input
  [$inst findITerm $out_pin] connect $output
  set xs {}
  set ys {}
  foreach sink $sinks {
    $sink disconnect
    $sink connect $output
    lassign [pin_center $sink] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs]} {
    $inst setLocation [expr {round([mean $xs]) - [[$inst getMaster] getWidth] / 2}] [expr {round([mean $ys])}]
    $inst setPlacementStatus PLACED
  }
  dict set ::new_cells $name $inst
  return $output
}

# Cut sinks into groups of at most the fanout limit, west to east
proc sink_groups {sinks} {
  set sorted [lsort -integer -index 1 [lmap sink $sinks {list $sink [lindex [pin_center $sink] 0]}]]
  set count [expr {int(ceil([llength $sorted] / double($::fanout_limit)))}]
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  set groups {}
  for {set i 0} {$i < [llength $sorted]} {incr i $size} {
    lappend groups [lmap item [lrange $sorted $i [expr {$i + $size - 1}]] {lindex $item 0}]
  }
  return $groups
}

# The release tree's cells under a clock gate: the root inverter and the leaf inverters
proc gate_tree_masters {} {
  set gate [find_inst u_control.u_read_gate.u_cell]
  set root [net_driver [lindex [lindex [clock_tree_nets [[$gate findITerm GCLK] getNet]] 1] 0]]
  set master [[[$root getInst] getMaster] getName]
  return $master
}

# Sort the clock sinks of the change by source
set by_source {}
foreach sink $clock_sinks {
  lassign $sink iterm leaf
  dict lappend by_source $leaf $iterm
}
# Move each new clock gate to the middle of its registers first, so that it takes its clock from a branch there
# and its own branch stays short, as the release's gated branches are
dict for {leaf sinks} $by_source {
  lassign $leaf kind name
  set gate [$block findInst [db_name $name]]
  if {$kind ne "clock_gate" || ![dict exists $new_cells [db_name $name]]} {
    continue
  }
  set xs [lmap sink $sinks {lindex [pin_center $sink] 0}]
  set ys [lmap sink $sinks {lindex [pin_center $sink] 1}]
  $gate setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
}
place_new_cells

set tree_master [gate_tree_masters]
set clock_cells 0
dict for {leaf sinks} $by_source {
  lassign $leaf kind name
  if {$kind eq "clock_port"} {
    set source [[$block findBTerm $name] getNet]
  } else {
    set gate [$block findInst [db_name $name]]
    if {$gate eq "NULL"} {
      error "eco: no clock gate $name"
    }
    set source [[$gate findITerm GCLK] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[db_name $name]_gclk"]
      [$gate findITerm GCLK] connect $source
    }
  }
  set gates [string match *lgcp* [[[[lindex $sinks 0] getInst] getMaster] getName]]
  set label [string map {. _ / _ \\ {} [ _ ] _} $name]
  if {[dict exists $new_cells [db_name $name]]} {
    # A new gate gets a tree like the release's: a root inverter and leaf inverters
    set root [add_clock_cell clock_eco_${label}_root $tree_master $source {}]
    set index 0
    foreach group [sink_groups $sinks] {
      add_clock_cell clock_eco_${label}_leaf_$index $tree_master $root $group
      incr index
      incr clock_cells
    }
    set root_inst [$block findInst clock_eco_${label}_root]
    set xs {}
    set ys {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [inst_center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    $root_inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
    $root_inst setPlacementStatus PLACED
    incr clock_cells
    continue
  }

  # On a tree of the start, join each group at the nearest net that clocks sinks of its kind, or beside it by a
  # copy of that net's driver
  set index 0
  foreach group [sink_groups $sinks] {
    set nets [sink_nets $source $gates]
    if {![llength $nets]} {
      error "eco: the tree of $name clocks no [expr {$gates ? "gates" : "registers"}]"
    }
    set point [pin_center [lindex $group 0]]
    set room [lmap net $nets {expr {[load_count $net] + [llength $group] <= $::fanout_limit ? $net : [continue]}}]
    set net [nearest_net $room $point]
    if {$net ne ""} {
      foreach sink $group {
        $sink connect $net
      }
      continue
    }
    set nearest [nearest_net $nets $point]
    if {$nearest eq ""} {
      set nearest [lindex $nets 0]
      set best -1
      foreach candidate $nets {
        set d [distance [pin_center [net_driver $candidate]] $point]
        if {$best < 0 || $d < $best} {
          set nearest $candidate
          set best $d
        }
      }
    }
    set driver [net_driver $nearest]
    set parent [[[$driver getInst] findITerm A] getNet]
    if {[load_count $parent] >= $::fanout_limit} {
      error "eco: no room on the clock tree of $name near [$nearest getName]"
    }
    add_clock_cell clock_eco_${label}_$index [[[$driver getInst] getMaster] getName] $parent $group
    incr index
    incr clock_cells
  }
}
puts "eco: $clock_cells clock cells added"
place_new_cells

# Thread the new registers into the start's chains: a group into each chain nearest to it, between two
# neighbouring scan cells
proc chain_head {inst} {
  set seen 0
  while {$seen < 100000} {
    if {[$inst findITerm SCD] eq "NULL"} {
      return [$inst getName]
    }
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver [net_driver $net]
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    incr seen
  }
  return ""
}

set links {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]] || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL" || [[$inst getBBox] yMax] > $band_top} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "Q"} {
    lappend links [list $inst [$driver getInst]]
  }
}
set groups [expr {max(1, min(4, int(ceil([llength $inserted_registers] / 32.0))))}]
set sorted [lsort -integer -index 1 [lmap inst $inserted_registers {list $inst [lindex [inst_center $inst] 0]}]]
set size [expr {int(ceil([llength $sorted] / double($groups)))}]
set used_chains {}
set chain_report {}
for {set i 0} {$i < [llength $sorted]} {incr i $size} {
  set members [lmap item [lrange $sorted $i [expr {$i + $size - 1}]] {lindex $item 0}]
  set xs [lmap inst $members {lindex [inst_center $inst] 0}]
  set ys [lmap inst $members {lindex [inst_center $inst] 1}]
  set middle [list [mean $xs] [mean $ys]]
  set best ""
  foreach link $links {
    lassign $link load driver
    set head [chain_head $load]
    if {$head eq "" || [lsearch -exact $used_chains $head] >= 0} {
      continue
    }
    set d [distance [inst_center $load] $middle]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $load $driver $head]
    }
  }
  if {$best eq ""} {
    error "eco: no chain link in the south band for [llength $members] registers"
  }
  lassign $best - load driver head
  lappend used_chains $head
  # Keep the registers of one clock branch together in the chain, where their clocks arrive within a few
  # picoseconds, so that the scan paths between them need no hold repair
  set branches {}
  foreach inst $members {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order {}
  dict for {branch cells} $branches {
    lappend order [list [mean [lmap inst $cells {lindex [inst_center $inst] 0}]] $cells]
  }
  set ordered {}
  foreach item [lsort -real -index 0 $order] {
    lappend ordered {*}[chain_order [lindex $item 1] 20000]
  }
  set net [[$load findITerm SCD] getNet]
  [$load findITerm SCD] disconnect
  foreach inst $ordered {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }
  [$load findITerm SCD] connect $net
  lappend chain_report "$head: [llength $ordered] registers between [$driver getName] and [$load getName]"
}
foreach line $chain_report {
  puts "eco: chain $line"
}
set file [open $reports/${output}_chains.txt w]
puts $file [join $chain_report \n]
close $file

# Repair the new paths alone: the start's cells and nets are held
set held_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $held [$inst getName]]} {
    set_dont_touch [$inst getName]
    incr held_cells
  }
}
set new_net_names {}
foreach inst [$block getInsts] {
  if {[dict exists $held [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set new_net_names [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $new_net_names [$net getName]]} {
    set_dont_touch [$net getName]
  }
}
puts "eco: $held_cells cells of the start held; [dict size $new_net_names] nets free for repair"

report_stage reports/${output}_placed
save_stage ${output}_placed

# Repair with the start's cells held in place too, since repair legalizes what it inserts
hold_start 1
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
repair_shift_hold $hold_margin
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set new_cells [$inst getName] $inst
  }
}
detailed_placement
hold_start 0

# Refill the band, route the new and changed nets, and mend what antennas the new wires break
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
set stale 0
dict for {name net} $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stale
  }
}
puts "eco: $stale nets of deleted cells to route again"
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed_cells "$name [dict get $before $name] -> [[$inst getMaster] getName] [$inst getLocation]"
  }
}
puts "eco: [llength $changed_cells] cells of the start resized or moved: [lrange $changed_cells 0 5]"
unroute_changed_nets $before
global_route -end_incremental
filler_placement -prefix ECO_FILLER_ $fillers
global_connect
route_changed
if {[check_antennas]} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  hold_start 1
  detailed_placement
  hold_start 0
  filler_placement -prefix ECO_FILLER_ $fillers
  global_connect
  route_changed
}
set file [open $reports/${output}_held.txt w]
puts $file [join [lsort [lmap name [dict keys $held] {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]] \n]
close $file

# Count the change
set added 0
set removed 0
set moved 0
set after [cell_places]
dict for {name place} $before {
  if {![dict exists $after $name]} {
    incr removed
  } elseif {[lindex [dict get $after $name] 1] ne [lindex $place 1]} {
    incr moved
  }
}
dict for {name place} $after {
  if {![dict exists $before $name]} {
    incr added
  }
}
puts "eco: $added cells added, $removed removed, $moved moved, filler counted by name; $removed_fill filler cells\
  taken out of the band and the band refilled"

finish_stage
