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
  load_wire_values
}

# Scale the nominal wire capacitance at each corner as sign-off scales its extraction
set ::wire_cap_scale [dict create slow 1.12 typ 1.0 fast 0.88]

# Cut resistances of the technology LEF, in ohms
proc kit_cut_resistances {} {
  set values {}
  set layer ""
  set stream [open $::env(KIT_TECH_LEF)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
      dict set values $layer $ohms
    }
  }
  close $stream
  if {![dict size $values]} {
    error "setup: no cut resistance in $::env(KIT_TECH_LEF)"
  }
  return $values
}

# Set the platform's wire values at each corner, and the kit's cut resistances
# The platform's values put 2 ohms on a via where the kit has 20, and set_layer_rc writes them into the
# database, where the extraction then reads them. Routed timing came out 0.47 ns better than sign-off's.
proc load_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set corners [env_or CORNERS slow]
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  set settings [read $stream]
  close $stream
  foreach corner $corners {
    set scale [dict get $::wire_cap_scale $corner]
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach {-> layer ohms farads} [regexp -all -inline -line \
        {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $settings] {
      set_layer_rc {*}$scope -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
    foreach {-> use ohms farads} [regexp -all -inline -line \
        {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $settings] {
      set_wire_rc {*}$scope -$use -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
  }

  # Give the estimate and the database the kit's cuts, in the timer's unit of kilohms
  set tech [ord::get_db_tech]
  dict for {layer ohms} [kit_cut_resistances] {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    set stored [[$tech findLayer $layer] getResistance]
    if {abs($stored - $ohms) > 1e-6 * $ohms} {
      error "setup: $layer holds $stored ohms after setting the kit's $ohms"
    }
  }
}

# Extract the routed wires, write the nominal SPEF and a copy for each corner, scaled as sign-off scales it
proc extract_wires {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner [env_or CORNERS slow] {
    set scale [dict get $::wire_cap_scale $corner]
    set in [open $spef]
    set out [open [file rootname $spef]_$corner.spef w]
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT ([0-9.eE+-]+) (\S+)} $line -> unit name]} {
        set line "*C_UNIT [expr {$unit * $scale}] $name"
      }
      puts $out $line
    }
    close $in
    close $out
  }
  read_wires $spef
}

# Time each corner on its copy of an extraction
proc read_wires {spef} {
  set corners [env_or CORNERS slow]
  foreach corner $corners {
    set copy [file rootname $spef]_$corner.spef
    if {![file exists $copy]} {
      error "setup: no $corner copy of $spef"
    }
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $copy
  }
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
