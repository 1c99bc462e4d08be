# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BLOCK GRID
# An M8 and M9 mesh over the whole block, fed at the bumps on its M9 straps, which are the block's supply pins. M9 holds
# straps of 2 um, the widest the rules allow, VDD and VSS every 3 um, so each rail covers a third of the layer. M8
# holds a band of four narrow straps for each rail, VDD and VSS bands in turn every 3.04 um (below). The SRAMs draw
# most of a lane's current through its M5 straps, which reach M8 every 6 um. At a 20 um pitch, that run set the
# block's drop at 5.1%. The top's own cells in the strip and channels hang from the mesh by M1 and M2 rails and M5
# straps.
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

# The M8 straps run east to west. The sign-off analysis draws a lane's whole current from its M5 straps along the
# lane's middle row, and carries it along those 0.12 um straps to the nearest M8 strap of each rail. With VDD and VSS
# every 3 um from the core's edge, the rear lanes' middle lay 0.24 um inside a VDD strap and 1.76 um from the nearest
# VSS one, and their VSS node read 11.4 mV (1.63%) where VDD read 8.5 mV; the front lanes' middle fell in the gap
# between the two and read 9.2 mV. So the rails' bands step 1/31 of the lane rows' distance (3.04 um, just over the
# 3.0 that 2 um straps and their 1 um spacing needed), with the gap between a VDD and a VSS band centred on both rows'
# middles.
# Each rail's band on M8 is four straps of 0.48 um, 0.12 um apart, rather than one of 2 um: the via stacks down to the
# lanes' M5 straps then keep their M6 pieces under the deck's 0.64 um, where a stack under a 2 um strap left a 1.93 um
# piece (M6.W.2) and one more V7 cut than V6 cuts (V7.M7.EN.1). Straps under 0.5 um wide need only 0.04 um between
# them; the grid builder dropped every other strap of a band at 0.08 um, and kept them all from 0.12 um.
set m8_strap 0.48
set m8_gap 0.12
set m8_band [expr {4 * $m8_strap + 3 * $m8_gap}]
set lane_middles {}
foreach lane [list 0 [expr {[lane_count] - 1}]] {
  lappend lane_middles [expr {[lindex [lane_origin $lane] 1] + [lindex [lane_size] 1] / 2.0}]
}
set lane_middles [lsort -real -unique $lane_middles]
set m8_step [expr {round(1000.0 * ([lindex $lane_middles end] - [lindex $lane_middles 0]) / 31.0) / 1000.0}]
if {$m8_step - $m8_band < 0.5} {
  error [format "M8 bands %.3f um apart leave %.3f um between them, under the 0.5 um kept between rails" \
    $m8_step [expr {$m8_step - $m8_band}]]
}
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set m8_pitch [expr {2 * $m8_step}]
set m8_centre [expr {[lindex $lane_middles 0] - $m8_step / 2.0 - $core_y}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
foreach {net shift} [list VSS 0 VDD $m8_step] {
  foreach place {-1.5 -0.5 0.5 1.5} {
    set offset [expr {fmod($m8_centre + $shift + $place * ($m8_strap + $m8_gap) + 100 * $m8_pitch, $m8_pitch)}]
    add_pdn_stripe -grid core -layer M8 -nets $net -width $m8_strap -pitch $m8_pitch -offset $offset
  }
}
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
# Five rows of cuts on every layer of the stack, so that V6 and V7 have as many rows and M7 encloses the last V7 cut
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch 0.078 -max_rows 5
