# Layout picture from a DEF

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros and the supply straps, and the signal and clock routes where asked
set routes [expr {[info exists ::env(PICTURE_ROUTES)] && $::env(PICTURE_ROUTES)}]
set options [list \
  -display_option [list Nets/Signal $routes] \
  -display_option [list Nets/Clock $routes] \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  -display_option {Layers/Metal1 false} \
  -display_option {{Shape Types/Pins} false}]
if {$routes} {
  lappend options -display_option {{Instances/Physical/Fill cell} false}
}

# Write the image once the viewer runs; called directly, save_image writes nothing
gui::show [list save_image -width 640 {*}$options $::env(PICTURE)] false
