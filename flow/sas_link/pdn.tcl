# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BLOCK GRID
# An M8 and M9 mesh over the whole block, fed at the bumps on its M9 straps, which are the block's supply pins. Both
# layers hold straps of 2 um, the widest the rules allow, VDD and VSS every 3 um, so each rail covers a third of
# each layer. The SRAMs draw most of a lane's current through its M5 straps, which reach M8 every 6 um and carry it at
# most 3 um. At a 20 um pitch, that run set the block's drop at 5.1%. The top's own cells in the strip and channels
# hang from the mesh by M1 and M2 rails and M5 straps.
# The M5 straps divide the lane pitch into 41, so one offset puts a VDD and VSS strap just inside both ends of every
# channel's rows, as in the lane. A channel row that ended 4.5 um past its last strap, under a clock buffer, set the
# top's own drop at 1.1%.
source $::env(FLOW_DIR)/sas_link/geometry.tcl
set strap_width 0.12
set strap_spacing 0.072
set pair_span [expr {2 * $strap_width + $strap_spacing}]
set strap_pitch [expr {([lindex [lane_origin 1] 0] - [lindex [lane_origin 0] 0]) / 41.0}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set block [ord::get_db_block]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_east [ord::dbu_to_microns [[$block getCoreArea] xMax]]
lassign [lane_size] lane_width
set row_ends {}
for {set column 0} {$column < [lane_count] / 2} {incr column} {
  set lane_x [lindex [lane_origin $column] 0]
  lappend row_ends [list east [expr {$lane_x - $halo}]] [list west [expr {$lane_x + $lane_width + $halo}]]
}
set first_end [lindex [lsearch -inline -index 0 $row_ends west] 1]
set strap_offset [expr {fmod($first_end + 0.25 - $core_x, $strap_pitch)}]
lappend row_ends [list west $core_x] [list east $core_east]
foreach entry $row_ends {
  lassign $entry side end
  set phase [expr {fmod($end - $core_x - $strap_offset + $strap_width / 2 + 100 * $strap_pitch, $strap_pitch)}]
  set inside [expr {$side eq "west" ? $strap_pitch - $phase : $phase - $pair_span}]
  if {$inside < 0.05 || $inside > 1.0} {
    error [format "Row end at %.3f um stands %.3f um from its last strap pair" $end $inside]
  }
  puts [format "Row end at %.3f um: last strap pair %.3f um inside" $end $inside]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The strip's own M5 straps carry little current, so their via stacks to M8 keep to two rows of cuts and leave most
# M6 and M7 tracks under the M8 straps free for the port map's wiring. The default V6 array is closer than the deck
# allows, hence the 78 nm cut pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
# Wider cut pitch between M8 and M9, or the via arrays break the GDS check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANE GRID
# Full via stacks from the M8 straps down to each lane's M5 straps, which are its supply pins. The top's own M5 straps
# stop 2 um short of a lane's north and south edges, as the rows do, since a lane's pins stand on every other M5 track
# of its north edge and a strap that ends beside them left the router no way in.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells sas_lane -halo $::env(MACRO_PLACE_HALO)
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch 0.078
