# Top level views

source [file dirname [info script]]/setup.tcl

set design corner_detector
load_stage [env_or STAGE $::env(BUILD)/7_eco.odb]
set view $::env(VIEW)

if {$view eq "lef"} {
  # Abstract with every used layer blocked; the supply pins are the straps' ends and the readout rail's
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/$design.lef
  puts "views: wrote $::env(BUILD)/$design.lef"
} else {
  # Time this one corner, on constraints with no driver at the inputs, which the model would add to every arc
  set ::clock_tree_built 1
  load_constraints
  set_propagated_clock [all_clocks]

  # Free the test inputs, so that the model keeps the scan and test arcs for the shift mode too
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]

  # Read the top's wires at this corner; partitions, SRAMs and the readout macro time by their own views
  read_spef $::env(VIEW_SPEF)
  puts "views: wires from $::env(VIEW_SPEF)"

  write_timing_model -library_name ${design}_$view -cell_name $design $::env(BUILD)/${design}_$view.lib
  puts "views: wrote $::env(BUILD)/${design}_$view.lib"
}
