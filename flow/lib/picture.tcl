# Layout picture from a DEF

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros and the supply straps; the image is only written once the viewer runs
gui::show [list save_image -width 640 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  -display_option {Layers/Metal1 false} \
  -display_option {{Shape Types/Pins} false} \
  $::env(PICTURE)] false
