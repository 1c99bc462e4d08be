# TAPS
# Rows stop short of every macro by MACRO_PLACE_HALO (x, then y). Taps every 25 um, in a checkerboard, keep each cell
# within 30 um of one.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y
