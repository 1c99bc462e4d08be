# Picture of a placed or routed DEF, for runs/. Environment: DEF, IMAGE, LEFS (technology first), and SHOW_CLOCK, which
# draws the clock nets when set to 1.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and pins, and the clock tree if asked, since signal wires and rails would hide the rest
set show_clock [expr {[info exists ::env(SHOW_CLOCK)] && $::env(SHOW_CLOCK)}]
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Signal false} \
  -display_option [list Nets/Clock $show_clock] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
