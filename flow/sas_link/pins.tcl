# BLOCK PINS
# West to east over each lane column c: SerDes of lane c, SerDes of the lane behind it, then transport channel c,
# egress before ingress. Clock, resets and scan sit at the middle of the edge, AHB-Lite and fab_clk at the east end.
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/sas_link/geometry.tcl
set columns [expr {[lane_count] / 2}]
lassign [die_size] width

proc serdes_ports {lane} {
  set names {}
  for {set bit [expr {40 * $lane}]} {$bit < 40 * $lane + 40} {incr bit} {
    lappend names "sd_tx_data\[$bit\]"
  }
  lappend names "sd_tx_strobe\[$lane\]" "sd_rx_strobe\[$lane\]"
  for {set bit [expr {40 * $lane}]} {$bit < 40 * $lane + 40} {incr bit} {
    lappend names "sd_rx_data\[$bit\]"
  }
  return $names
}

set groups {}
for {set column 0} {$column < $columns} {incr column} {
  set ports [concat [serdes_ports $column] [serdes_ports [expr {$column + $columns}]]]
  lappend ports {*}[ports_in_order [list tp_eg${column}_data* tp_eg${column}_conn* tp_eg${column}_sof tp_eg${column}_eof \
    tp_eg${column}_half tp_eg${column}_valid tp_eg${column}_ready tp_eg${column}_credit*]]
  lappend ports {*}[ports_in_order [list tp_in${column}_data* tp_in${column}_conn* tp_in${column}_sof tp_in${column}_eof \
    tp_in${column}_half tp_in${column}_err tp_in${column}_valid tp_in${column}_ready]]
  lappend groups [lindex [lane_origin $column] 0] $ports
}
set middle [ports_in_order {core_clk core_rst_n fab_rst_n scan_en scan_in* scan_out*}]
lappend groups [expr {$width / 2 - 0.048 * [llength $middle]}] $middle
set ahb [ports_in_order {ahb_* fab_clk}]
lappend groups [expr {$width - $::lane_channel - 0.096 * [llength $ahb]}] $ahb

set east 0
foreach {x ports} [lsort -real -stride 2 -index 0 $groups] {
  if {$x < $east} {
    error "Pin groups overlap at $x um"
  }
  set east [place_north $ports $x]
}
if {$east > $width - $::lane_margin} {
  error "Block pins run past the east edge to $east um"
}
check_pins_placed
