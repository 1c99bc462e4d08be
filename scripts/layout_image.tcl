# Picture of a placed DEF, for runs/. Environment: DEF, IMAGE, and LEFS (technology first).
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and pins only, since wires and rails would hide the placement
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
