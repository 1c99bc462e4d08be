# LANE PINS
# The pins follow constraints/sas_lane.pins.csv. Each group is centred on its own share of the width, with at least
# 2 um between groups: the SerDes under the top's SerDes column, then clock, reset, scan and status in the middle, then
# egress and ingress towards the port map.
source $::env(FLOW_DIR)/common/pins.tcl
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set centres {serdes 0.2 control 0.5 egress 0.7 ingress 0.87}
set order [read_pin_order $::env(PROJECT_DIR)/constraints/sas_lane.pins.csv]

set gap 2.0
set east [expr {-$gap}]
foreach group $order {
  lassign $group name layer ports
  if {![dict exists $centres $name]} {
    error "Lane pin group $name has no place on the edge"
  }
  set east [place_north_centred $ports $layer [expr {[dict get $centres $name] * $width}] [expr {$east + $gap}]]
}
if {[llength $order] != [dict size $centres]} {
  error "The lane pin order has [llength $order] groups, not [dict size $centres]"
}
if {$east > $width} {
  error "Lane pins run past the east edge to $east um"
}
check_pins_placed
