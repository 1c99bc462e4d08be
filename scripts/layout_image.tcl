# Picture of a placed DEF, for runs/. Environment: DEF, IMAGE, and LEFS (technology first).
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, macros, pins and the supply straps; signal wires would hide the placement.
save_image -width 900 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
