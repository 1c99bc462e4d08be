# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BLOCK GRID
# An M8 and M9 mesh over the whole block, fed at points on the M9 straps, which are the block's supply pins. The top's own
# cells in the strip and channels hang from it by M1 and M2 rails and M5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Via stacks from M5 to M8 take a 78 nm cut pitch, since the default V6 array is closer than the deck allows
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
# Wider cut pitch between M8 and M9, or the via arrays break the GDS check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANE GRID
# Via stacks from the M8 straps down to each lane's M5 straps, which are its supply pins. The top's own M5 straps stop
# 2 um short of a lane's north and south edges, as the rows do, since a lane's pins stand on every other M5 track of
# its north edge and a strap that ends beside them left the router no way in.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells sas_lane -halo $::env(MACRO_PLACE_HALO)
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch 0.078
