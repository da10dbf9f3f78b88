# Strip partition views

source flow/corner_strip/setup.tcl

load_stage $::env(BUILD)/final.odb
set view $::env(VIEW)

if {$view eq "lef"} {
  # Abstract with every used layer blocked; the top routes over it on TopMetal2 alone
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/$design.lef
  puts "views: wrote $::env(BUILD)/$design.lef"
} else {
  # Time this one corner, with no driver at the inputs, which the model would add to every arc
  set ::env(VIEW_SDC) 1
  set ::clock_tree_built 1
  load_constraints
  set_propagated_clock [all_clocks]

  # Free the test inputs, so that the model keeps the scan and test arcs for the top's shift mode too
  unset_case_analysis [get_ports $scan_enable]
  unset_case_analysis [get_ports test_mode]

  extract_wires $::env(BUILD)/views_$view.spef

  write_timing_model -library_name ${design}_$view -cell_name $design $::env(BUILD)/${design}_$view.lib
  puts "views: wrote $::env(BUILD)/${design}_$view.lib"
}
