# Libraries and netlist

proc env_or {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set_thread_count [env_or THREADS 4]

# Read the technology, the cells and the macros
read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef [env_or MACRO_LEFS] {
  read_lef $lef
}

# Time at the slow corner, or at each corner that CORNERS names; the macros' views come with each
set corners [env_or CORNERS slow]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set kind [string toupper $corner]
  read_liberty {*}$scope $::env(KIT_${kind}_LIB)
  foreach lib [env_or MACRO_${kind}_LIBS] {
    read_liberty {*}$scope $lib
  }
}

# Load a netlist, or a saved stage
proc load_netlist {netlist top} {
  read_verilog $netlist
  link_design $top
}

proc load_stage {odb} {
  read_db $odb
}

# Expand a port name to its bits, lowest first
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bit [$bterm getName]
    if {$bit eq $name} {
      lappend bits [list -1 $bit]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $bit -> base index] && $base eq $name} {
      lappend bits [list $index $bit]
    }
  }
  if {![llength $bits]} {
    error "pins: no port $name"
  }
  lmap item [lsort -integer -index 0 $bits] {lindex $item 1}
}

# Read the constraints, those of FLOW_SDC unless another variable is named, and the wire values of the kit
proc load_constraints {{files FLOW_SDC}} {
  foreach sdc [env_or $files] {
    read_sdc $sdc
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Repair hold in the shift mode too, whose inputs have an early budget of 0 ns, then go back to func
proc repair_shift_hold {margin} {
  load_constraints SHIFT_SDC
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $margin
  load_constraints
  set_propagated_clock [all_clocks]
}

# Worst hold slack of the shift mode at each corner
proc shift_hold_slacks {} {
  load_constraints SHIFT_SDC
  set_propagated_clock [all_clocks]
  set slacks {}
  foreach corner [sta::scenes] {
    dict set slacks [$corner name] [sta::worst_slack -min -scene [$corner name]]
  }
  load_constraints
  set_propagated_clock [all_clocks]
  return $slacks
}

# Save a stage as database and DEF
proc save_stage {name} {
  set base $::env(BUILD)/$name
  write_db $base.odb
  write_def $base.def
  puts "stage: wrote $base.odb and $base.def"
}

# Note each cell's master and place, to find later which nets an ECO touches
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# Take the wires off every net of a new, resized or moved cell, so that they are routed again
proc unroute_changed_nets {before} {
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
}
