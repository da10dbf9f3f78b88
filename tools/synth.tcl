# Synthesis of one level

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT build/$top]
file mkdir $out
puts "synthesis: $top into $out"

set_thread_count [setting THREADS 4]

# Read the kit's slow corner first, since it sets the units
read_liberty [setting KIT_SLOW_LIB]
foreach lib [setting MACRO_SLOW_LIBS] {
  read_liberty $lib
}

# Keep the hold-only and multi-domain cells out, and leave scan twins to the swap after the floorplan
set_dont_use [setting SYNTH_DONT_USE]

# Take wires from the process, not from the library's wire load model
read_lef -tech [setting KIT_TECH_LEF]
read_lef -library [setting KIT_CELL_LEF]
foreach lef [setting MACRO_LEFS] {
  read_lef -library $lef
}

# Keep every register of the source, in its own polarity, so that sign-off pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name the resets, so that power-up values are judged from them
if {[setting SYNTH_RESETS] ne ""} {
  set_reset_inputs [setting SYNTH_RESETS]
}

# Read the sources, with the partition and the readout macro as boxes at the top
set boxes {}
foreach box [setting SYNTH_BLACKBOXES] {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}[setting SYNTH_FILES]
link_design

# Hold the instantiated clock gates, also those whose enable is constant
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ [setting CLOCK_GATE_CELL sg13g2_slgcp_1]"]
puts "synthesis: [llength $gates] clock gates held"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Read the mode's constraints
foreach sdc [setting SYNTH_SDC] {
  read_sdc -read_dir [setting SDC_HELPER_DIR .] $sdc
}

synthesize -effort [setting SYNTH_EFFORT medium] -goal [setting SYNTH_GOAL balanced] {*}[expr {[setting SYNTH_PERIOD] ne "" ? [list -period [setting SYNTH_PERIOD]] : {}}] -stages $out/stages

# Write the netlist and its reports
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 -format end > $out/synth_ends.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat $out/synth.v
report_results
puts "synthesis: wrote $out/synth.v"
