# Layout picture

foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Show the cells, without the rails and the top straps that would cover them
save_image -width 1200 \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Layers/V1 false} -display_option {Layers/V2 false} \
  -display_option {Layers/V7 false} -display_option {Layers/V8 false} \
  $::env(IMAGE_PNG)
