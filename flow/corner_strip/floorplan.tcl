# Strip partition floorplan

source flow/corner_strip/setup.tcl

load_netlist $::env(NETLIST) $design
load_constraints

proc snap {value step {direction up}} {
  set steps [expr {$value / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
  expr {round($steps) * $step}
}

# Find the banks by their master, and their index by the hierarchy name
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp -nocase {bank[^0-9]*([0-9]+)} $name -> index] && ![regexp {\[([0-9]+)\]} $name -> index]} {
    error "floorplan: no bank index in $name"
  }
  if {[dict exists $banks $index]} {
    error "floorplan: bank $index found twice"
  }
  dict set banks $index $inst
}
for {set index 0} {$index < $bank_count} {incr index} {
  if {![dict exists $banks $index]} {
    error "floorplan: bank $index is missing, found [dict keys $banks]"
  }
}
set master [[ord::get_db] findMaster $bank_master]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]

# Size the core from the cells, with scan twins, and the banks at the target utilization
set areas [plan_areas]
set needed [expr {([dict get $areas cells] + [dict get $areas macros]) / $target_utilization}]
set derived_width [snap [expr {sqrt($needed / $core_aspect)}] $site_width]
set derived_height [snap [expr {$needed / $derived_width}] $row_height]
puts [format "floorplan: %d cells of %.0f um2 with scan and banks of %.0f um2 need a core of %.2f x %.2f um" \
  [dict get $areas count] [dict get $areas cells] [dict get $areas macros] $derived_width $derived_height]

# Keep the size fixed since the first synthesis, so that the top can plan around it
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_width $derived_width
  set core_height $derived_height
}
set core_x $core_margin_x
set core_y $core_margin_y
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" $core_width $core_height \
  $die_width $die_height [expr {100 * ([dict get $areas cells] + [dict get $areas macros]) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Put the tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Share the height left by the banks among the bands
set free [expr {$core_height - $bank_count * $bank_height - 2 * $bank_gap - 4 * $keepout_pins}]
set south_band [snap [expr {[dict get $band_shares south] * $free}] $row_height down]
set middle_band [snap [expr {[dict get $band_shares middle] * $free}] $row_height down]

# Stack the banks on the west edge in facing pairs, pins towards the bands
set bank_y(3) [expr {$core_y + [snap [expr {$south_band + $keepout_pins}] $row_height]}]
set bank_y(2) [expr {$core_y + [snap [expr {$bank_y(3) - $core_y + $bank_height + $bank_gap}] $row_height]}]
set bank_y(1) [expr {$core_y + [snap [expr {$bank_y(2) - $core_y + $bank_height + 2 * $keepout_pins + $middle_band}] $row_height]}]
set bank_y(0) [expr {$core_y + [snap [expr {$bank_y(1) - $core_y + $bank_height + $bank_gap}] $row_height]}]
set orient {0 MX 1 R0 2 MX 3 R0}
set north_band [expr {$core_y + $core_height - $bank_y(0) - $bank_height - $keepout_pins}]
if {$north_band < 10 * $row_height} {
  error "floorplan: north band of $north_band um is too small"
}
puts [format "floorplan: bands north %.2f, middle %.2f, south %.2f um; east strip %.2f um" \
  $north_band $middle_band $south_band [expr {$core_width - $bank_width - $keepout_sides}]]

dict for {index inst} $banks {
  place_macro -macro_name [$inst getName] -location [list $core_x $bank_y($index)] \
    -orientation [dict get $orient $index] -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: bank %d %s at %.2f %.2f %s" $index [$inst getName] $core_x $bank_y($index) [dict get $orient $index]]
}

# Keep cells off the banks' pin edges and sides
cut_rows -halo_width_x $keepout_sides -halo_width_y $keepout_pins

# Swap the flip-flops for scan cells while no grid is built
scan_swap $scan_enable

source flow/corner_strip/pins.tcl
source flow/corner_strip/pdn.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

report_plan_utilization $::env(BUILD)/floorplan_utilization.txt
save_stage floorplan
