# LANE PINS
# West to east: SerDes under the top's SerDes column, then clock, reset, scan and status in the middle, then the egress
# and ingress ports towards the port map.
source $::env(FLOW_DIR)/common/pins.tcl
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]

set serdes [ports_in_order {sd_tx_data* sd_tx_strobe sd_rx_strobe sd_rx_data*}]
set control [ports_in_order {cfg_* st_* rst_n core_clk scan_en scan_in* scan_out*}]
set egress [ports_in_order {eg_data* eg_slot eg_sof eg_eof eg_half eg_valid eg_credit*}]
set ingress [ports_in_order {in_data* in_slot in_sof in_eof in_err in_half in_valid in_ready*}]

set gap 2.0
set east [place_north_centred $serdes [expr {0.2 * $width}]]
set east [place_north_centred $control [expr {0.5 * $width}] [expr {$east + $gap}]]
set east [place_north_centred $egress [expr {0.7 * $width}] [expr {$east + $gap}]]
set east [place_north_centred $ingress [expr {0.87 * $width}] [expr {$east + $gap}]]
if {$east > $width} {
  error "Lane pins run past the east edge to $east um"
}
check_pins_placed
