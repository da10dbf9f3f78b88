# Top level ECO

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/../lib/stage_report.tcl
load_stage $::env(BUILD)/5_2_route.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(BUILD)/reports
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}

# Time on the router's extraction, or on sign-off's parasitics where ECO_PARASITICS names them by corner
set parasitics [env_or ECO_PARASITICS]
if {[llength $parasitics]} {
  foreach {corner spef} $parasitics {
    read_spef -corner $corner $spef
  }
} else {
  read_spef $::env(BUILD)/5_2_route.spef
}
report_stage reports/6_eco_start

# Count the corners that miss setup by the margin or hold, and the limits broken
# Sign-off's extraction reads slower than the router's: 0.78 ns on the worst path of the first routed run.
set setup_margin [env_or ECO_SETUP_MARGIN 0.4]
set misses 0
foreach scene [sta::scenes] {
  set name [$scene name]
  if {[sta::worst_slack -max -scene $name] < $setup_margin || [sta::worst_slack -min -scene $name] < 0} {
    incr misses
  }
}
incr misses [sta::max_slew_violation_count]
incr misses [sta::max_capacitance_violation_count]
incr misses [sta::max_fanout_violation_count]
puts "eco: $misses corners and limits to mend, setup margin $setup_margin ns"

if {$misses} {
  # Note each cell's master and place, to find the nets that the repair touches
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repair with the fillers out, and place only the new and resized cells
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin 0.02 -setup_margin $setup_margin
  detailed_placement

  # Take the wires off every net of a new, resized or moved cell, so that they are routed again
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental

  # Route the changed nets, fill, and mend what antennas the new wires break
  filler_placement $fillers
  global_connect
  detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
  if {[check_antennas]} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
  }
} else {
  file copy -force $reports/5_2_route_drc.rpt $reports/6_eco_drc.rpt
}
save_stage 6_final
write_verilog $::env(BUILD)/6_final.v

# Extract the final wires and time them
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/6_final.spef
read_spef $::env(BUILD)/6_final.spef
report_stage reports/6_final

check_route_violations $reports/6_eco_drc.rpt
check_antenna_count $reports/6_final_antennas.txt
check_fanout_limit 8
check_top_supplies
finish_checks
