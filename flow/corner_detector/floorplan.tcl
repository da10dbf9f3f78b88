# Top level floorplan

source [file dirname [info script]]/setup.tcl

load_netlist $::env(TOP_NETLIST) corner_detector
load_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the macros; names sort west to east
set strips [instances_of corner_strip]
set rams [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set readout [lindex [instances_of event_readout] 0]
if {[llength $strips] != 4 || [llength $rams] != 4 || $readout eq ""} {
  error "floorplan: expected 4 partitions, 4 region SRAMs and the readout macro"
}

set strip_master [[lindex $strips 0] getMaster]
set strip_width [expr {[$strip_master getWidth] / double($dbu)}]
set strip_height [expr {[$strip_master getHeight] / double($dbu)}]
set ram_master [[lindex $rams 0] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set readout_width [expr {[[$readout getMaster] getWidth] / double($dbu)}]
set readout_height [expr {[[$readout getMaster] getHeight] / double($dbu)}]
puts "floorplan: partition $strip_width x $strip_height, region SRAM $ram_width x $ram_height,\
  readout $readout_width x $readout_height"

# Partition row and bands (doc/floorplan_top.rst)
set site_width 0.48
set row_height 3.78
set channel 30.0
set side 30.0
set south_band 83.16
set north_band 317.52
set margin_x 10.08
set margin_y 11.34
set readout_halo 30.0
set ram_gap 20.16
set row_halo 4.8

set core_width [expr {ceil((4 * $strip_width + 3 * $channel + 2 * $side) / $site_width) * $site_width}]
set core_rows [expr {int(ceil(($south_band + $strip_height + $north_band) / $row_height - 1e-6))}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + $margin_y}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um (%d rows)" \
  $die_width $die_height $core_width $core_height $core_rows]

# Set die and core; the core reaches the north edge under the readout macro
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] $die_height]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the partition row west to east
set strip_y [expr {$margin_y + round($south_band / $row_height) * $row_height}]
set strip_step [expr {ceil(($strip_width + $channel) / $site_width) * $site_width}]
set row_width [expr {3 * $strip_step + $strip_width}]
set x [expr {$margin_x + round(($core_width - $row_width) / 2.0 / $site_width) * $site_width}]
foreach strip $strips {
  place_macro -macro_name [$strip getName] -location [list $x $strip_y] -orientation R0 -exact
  set x [expr {$x + $strip_step}]
}

# Place the readout macro flush and centred on the north edge
set readout_x [expr {round(($die_width - $readout_width) / 2.0 / $site_width) * $site_width}]
set readout_y [expr {$die_height - $readout_height}]
place_macro -macro_name [$readout getName] -location [list $readout_x $readout_y] -orientation R0 -exact

# Place the region SRAMs beside it, pins south, strip k's on strip k's side
set ram_y [expr {$die_height - $ram_height}]
set west_outer $margin_x
set west_inner [expr {$margin_x + $ram_width + $ram_gap}]
set east_outer [expr {$margin_x + $core_width - $ram_width}]
set east_inner [expr {$east_outer - $ram_gap - $ram_width}]
foreach ram $rams x [list $west_outer $west_inner $east_inner $east_outer] {
  place_macro -macro_name [$ram getName] -location [list $x $ram_y] -orientation R0 -exact
}

# Cut rows around the macros, so that the channels and the gaps beside the outer partitions keep rows for
# repeaters and filler; the slot between two region SRAMs is too narrow to keep any
cut_rows -halo_width_x $row_halo -halo_width_y 10 -row_min_width 15

# Keep the placer's logic out of the channels and the side gaps, whose rows serve the repeaters of the nets
# that cross the partition row; with logic in them, global route overflowed on Metal2 in the channels.
# The blockages are hard until placement ends, since legalization put pointer table registers into soft
# ones, and soft from the clock tree on, so that later buffers may take the rows.
set gap_edges [list $margin_x]
foreach strip $strips {
  set box [$strip getBBox]
  lappend gap_edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
lappend gap_edges [expr {$margin_x + $core_width}]
foreach {west east} $gap_edges {
  create_blockage -region [list $west $strip_y $east [expr {$strip_y + $strip_height}]]
}

# Drop the rows that reach the north edge, whose upper rail and its vias would stand half outside the die
set die_top [[$block getDieArea] yMax]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] >= $die_top} {
    odb::dbRow_destroy $row
  }
}

# Keep cells out of the readout macro's halo on its inner sides, and take the rows out of it
set readout_box [list \
  [expr {$readout_x - $readout_halo}] [expr {$readout_y - $readout_halo}] \
  [expr {$readout_x + $readout_width + $readout_halo}] $die_height]
create_blockage -region $readout_box
set keep_out [lmap value $readout_box {expr {round($value * $dbu)}}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= [lindex $keep_out 0] || [$box xMin] >= [lindex $keep_out 2] ||
      [$box yMax] <= [lindex $keep_out 1] || [$box yMin] >= [lindex $keep_out 3]} {
    continue
  }
  set site [$row getSite]
  set site_step [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set west_sites [expr {([lindex $keep_out 0] - [$box xMin]) / $site_step}]
  set east_x [expr {[$box xMin] + int(ceil(([lindex $keep_out 2] - [$box xMin]) / double($site_step))) * $site_step}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_step}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $site_step
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL $east_sites $site_step
  }
}

# Block every routing layer over the readout macro but Metal4, its pin layer, which its own abstract
# blocks short of the pins; a blockage over the pins leaves the router no way into them
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ne "Metal4"} {
    odb::dbObstruction_create $block $layer \
      [expr {round($readout_x * $dbu)}] [expr {round($readout_y * $dbu)}] \
      [expr {round(($readout_x + $readout_width) * $dbu)}] [expr {round($die_height * $dbu)}]
  }
}

# Swap flip-flops for scan cells before the grid is built
scan_swap scan_en

# Find the ingress registers: the flip-flops on the readout macro's signal pins
set ingress {}
foreach iterm [$readout getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$inst ne $readout && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend ingress $inst
    }
  }
}

# Hold them in six rows just south of the keep-out, under the macro's signal pins
set pin_west [expr {$readout_x + $readout_width}]
set pin_east $readout_x
foreach iterm [$readout getITerms] {
  if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] == 0} {
    set pin_west [expr {min($pin_west, [[$iterm getBBox] xMin] / double($dbu))}]
    set pin_east [expr {max($pin_east, [[$iterm getBBox] xMax] / double($dbu))}]
  }
}
set ingress_middle [expr {($pin_west + $pin_east) / 2.0}]
set ingress_top [expr {$margin_y + floor(($readout_y - $readout_halo - $margin_y) / $row_height) * $row_height}]
set ingress_box [list \
  [expr {round(($ingress_middle - 120.0) * $dbu)}] [expr {round(($ingress_top - 6 * $row_height) * $dbu)}] \
  [expr {round(($ingress_middle + 120.0) * $dbu)}] [expr {round($ingress_top * $dbu)}]]
set ingress_region [odb::dbRegion_create $block ingress]
odb::dbBox_create $ingress_region {*}$ingress_box
set ingress_group [odb::dbGroup_create $ingress_region ingress]
foreach inst [lsort -unique $ingress] {
  $ingress_group addInst $inst
}
puts "floorplan: [llength [lsort -unique $ingress]] ingress registers held south of the readout keep-out"

save_stage 2_1_floorplan
