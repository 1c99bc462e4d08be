# TAPS
# Rows stop 0.54 um short of every macro. Taps every 25 um, in a checkerboard, keep each cell within 30 um of one.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0.54 \
  -halo_width_y 0.54
