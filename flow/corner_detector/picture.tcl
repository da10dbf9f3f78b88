# Layout picture

# Usage: openroad -exit picture.tcl, with DEF_FILE and IMAGE_FILE set, and ROUTES=1 to draw the signal routes
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Show cells and macros, and the signal and clock routes where asked; leave out supplies, pins and tracks
set routes [expr {[info exists ::env(ROUTES)] && $::env(ROUTES)}]
set options [list \
  -display_option [list Nets/Signal $routes] \
  -display_option [list Nets/Clock $routes] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  -display_option {{Shape Types/Pins} false}]
if {$routes} {
  lappend options -display_option {{Instances/Physical/Fill cell} false}
}
save_image -width [expr {$routes ? 1200 : 2400}] {*}$options $::env(IMAGE_FILE)
