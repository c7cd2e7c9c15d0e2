# Layout picture

foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Show the cells, without the rails and the top straps that would cover them
set width 1200
set options {}
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}

# Draw the placement density where single cells are too small to see
if {[info exists ::env(IMAGE_DENSITY)]} {
  lappend options -display_option {"Heat Maps/Placement Density" true}
}
save_image -width $width {*}$options \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Layers/V1 false} -display_option {Layers/V2 false} \
  -display_option {Layers/V7 false} -display_option {Layers/V8 false} \
  $::env(IMAGE_PNG)
