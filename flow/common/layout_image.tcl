foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells and signal wires, without fill cells and supply straps
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Instances/Physical/Fill\ cell false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
