# Layout picture

# Usage: openroad -exit picture.tcl, with DEF_FILE and IMAGE_FILE set
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Show cells and macros; leave out wires, pins and tracks
save_image -width 2400 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  -display_option {{Shape Types/Pins} false} \
  $::env(IMAGE_FILE)
