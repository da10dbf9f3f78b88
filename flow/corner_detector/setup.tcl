# Top level setup

set flow_dir [file dirname [info script]]
source $flow_dir/../lib/setup.tcl
source $flow_dir/../lib/scan.tcl
source $flow_dir/../lib/utilization.tcl

# Load a stage behind the clock tree, with the tree's cells held as built and balanced
proc load_clocked_stage {name {free_scan_enable 1}} {
  load_stage $::env(BUILD)/$name.odb
  set ::clock_tree_built 1
  load_constraints
  set_propagated_clock [all_clocks]
  if {$free_scan_enable} {
    unset_case_analysis [get_ports scan_en]
  }
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
  set_dont_use $::env(DONT_USE_CELLS)
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_* [$inst getName]]} {
      set_dont_touch [$inst getName]
    }
  }
}

# Find instances by master, sorted by name
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}
}

# A grade's settings: each file that TOP_SETTINGS names is sourced each time the constraints are read, since
# a stage's repair settings live in its session only. The release names none.
if {[env_or TOP_SETTINGS] ne ""} {
  rename load_constraints load_release_constraints
  proc load_constraints {{files FLOW_SDC}} {
    load_release_constraints $files
    foreach settings [env_or TOP_SETTINGS] {
      uplevel #0 [list source $settings]
    }
  }
}
