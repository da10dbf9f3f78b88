# Top level power grid

source [file dirname [info script]]/setup.tcl
load_stage $::env(BUILD)/2_2_pins.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Connect cells, SRAMs and partitions to the core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

# Connect the readout macro to its own rail
add_global_connection -net VDD_RO -pin_pattern {^VDD_RO$} -power
add_global_connection -net VSS_RO -pin_pattern {^VSS_RO$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Find the readout macro and its halo
set readout [lindex [instances_of event_readout] 0]
set readout_box [$readout getBBox]
set readout_halo [expr {round(30.0 * $dbu)}]
set rail_floor [expr {[$readout_box yMin] - $readout_halo}]

# Size the TopMetal2 straps to end below the readout rail
set strap_width 10.0
set strap_pitch 50.0
set strap_offset 10.0
set core_south [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set strap_room [expr {$rail_floor / double($dbu) - 5.0 - $core_south - $strap_offset - 2 * $strap_width - 15.0}]
set strap_pairs [expr {int(floor($strap_room / $strap_pitch)) + 1}]
puts "pdn: $strap_pairs pairs of TopMetal2 straps below the readout rail"

# Keep core TopMetal1 out of the readout halo and off the partitions while the grid is built
# The partitions' keep-outs end in the middle of a gap between straps, so that no strap meets a
# TopMetal1 end too short for a via.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set keep_outs [list [odb::dbObstruction_create $block $top_metal1 \
  [expr {[$readout_box xMin] - $readout_halo}] $rail_floor \
  [expr {[$readout_box xMax] + $readout_halo}] [$die yMax]]]
set gap_middle [expr {$core_south + $strap_offset + $strap_width + 7.5}]
set half_pitch [expr {$strap_pitch / 2.0}]
foreach strip [instances_of corner_strip] {
  set box [$strip getBBox]
  set south [expr {$gap_middle + floor(([$box yMin] / double($dbu) - $gap_middle) / $half_pitch) * $half_pitch}]
  set north [expr {$gap_middle + ceil(([$box yMax] / double($dbu) - $gap_middle) / $half_pitch) * $half_pitch}]
  lappend keep_outs [odb::dbObstruction_create $block $top_metal1 \
    [$box xMin] [expr {round($south * $dbu)}] [$box xMax] [expr {round($north * $dbu)}]]
}

# Space the TopMetal1 pairs at a twelfth of the partition step, 95.12 um, so that every channel and both gaps
# beside the outer partitions hold one pair over their rows, in the same place. At half that pitch, the
# stacked vias down to the rails took 8% of Metal2 and the north band overflowed at global route.
set strips [instances_of corner_strip]
set strip_west [expr {[[[lindex $strips 0] getBBox] xMin] / double($dbu)}]
set pair_pitch [expr {([[[lindex $strips 1] getBBox] xMin] / double($dbu) - $strip_west) / 12.0}]
set pair_width 4.0
set pair_spacing 12.0
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pair_offset [expr {($strip_west - $core_west - $pair_width - $pair_spacing) / 2.0}]
puts [format "pdn: TopMetal1 pairs at a pitch of %.2f um, offset %.2f um" $pair_pitch $pair_offset]

# Build the core grid: rails, TopMetal1 in the bands and channels, TopMetal2 across the die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pair_width -pitch $pair_pitch -offset $pair_offset \
  -spacing $pair_spacing
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -spacing 15.0 -number_of_straps $strap_pairs -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5
define_pdn_grid -name region_ram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist \
  -grid_over_boundary -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid region_ram -layer Metal5 -width 2.0 -pitch 15.12 -offset 4.0 -spacing 5.56
add_pdn_connect -grid region_ram -layers {Metal4 Metal5}
add_pdn_connect -grid region_ram -layers {Metal5 TopMetal1}

# Join the partitions' TopMetal1 pins from TopMetal2
define_pdn_grid -name strip -macro -cells corner_strip -voltage_domains CORE
add_pdn_connect -grid strip -layers {TopMetal1 TopMetal2}

pdngen
foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}

# Make the ends of the TopMetal2 straps the core supply's pins, so that each strap is fed at both edges
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
foreach net_name {VDD VSS} use {POWER GROUND} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType $use
  $bterm setIoType INOUT
  $bterm setSpecial
  set ends 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $top_metal2} {
        continue
      }
      foreach edge [list [$die xMin] [$die xMax]] {
        if {[$shape xMin] != $edge && [$shape xMax] != $edge} {
          continue
        }
        set length [$shape getDY]
        set x1 [expr {$edge == [$die xMin] ? $edge : $edge - $length}]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $top_metal2 $x1 [$shape yMin] [expr {$x1 + $length}] [$shape yMax]
        $bpin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  puts "pdn: $ends strap ends are $net_name pins"
}

# Find the readout macro's supply pins on each side
set transform [odb::dbTransform]
$transform setOrient [$readout getOrient]
$transform setOffset [$readout getOrigin]
set side_pins(west) {}
set side_pins(east) {}
foreach net_name {VDD_RO VSS_RO} {
  foreach iterm [[$block findNet $net_name] getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pin [$mpin getGeometry] {
        set shape [$pin getBox]
        $transform apply $shape
        set side [expr {[$shape xMin] - [$readout_box xMin] < [$readout_box xMax] - [$shape xMax] ? "west" : "east"}]
        lappend side_pins($side) [list $net_name [$shape yMin] $shape]
      }
    }
  }
}

# Make the rail nets and their pins on the north edge
foreach net_name {VDD_RO VSS_RO} use {POWER GROUND} {
  set net [$block findNet $net_name]
  $net setSpecial
  $net setSigType $use
  set rail_wire($net_name) [odb::dbSWire_create $net ROUTED]
  set rail_pin($net_name) [odb::dbBTerm_create $net $net_name]
  $rail_pin($net_name) setSigType $use
  $rail_pin($net_name) setIoType INOUT
}

# Draw the rail in the halo, from the north edge down to each side pin
# The highest pin takes the strap next to the macro, so that lower stubs pass under its end.
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set rail_width [expr {round(4.0 * $dbu)}]
set rail_gap [expr {round(4.0 * $dbu)}]
foreach side {west east} {
  set slot 0
  foreach entry [lsort -integer -decreasing -index 1 $side_pins($side)] {
    lassign $entry net_name y shape
    if {$side eq "west"} {
      set x1 [expr {[$readout_box xMin] - ($slot + 1) * ($rail_width + $rail_gap)}]
    } else {
      set x1 [expr {[$readout_box xMax] + $rail_gap + $slot * ($rail_width + $rail_gap)}]
    }
    set x2 [expr {$x1 + $rail_width}]
    odb::dbSBox_create $rail_wire($net_name) $top_metal2 $x1 [$shape yMin] $x2 [$die yMax] STRIPE
    odb::dbSBox_create $rail_wire($net_name) $top_metal2 \
      [expr {min($x1, [$shape xMin])}] [$shape yMin] [expr {max($x2, [$shape xMax])}] [$shape yMax] STRIPE
    set bpin [odb::dbBPin_create $rail_pin($net_name)]
    odb::dbBox_create $bpin $top_metal2 $x1 [expr {[$die yMax] - $rail_width}] $x2 [$die yMax]
    $bpin setPlacementStatus FIRM
    incr slot
  }
}

save_stage 2_3_pdn
