#!/usr/bin/env tclsh
# Writes the north-edge pin order of each level, west to east, to constraints/sas_link.pins.csv and
# constraints/sas_lane.pins.csv. Run from the project's root.
set lanes 8
set columns [expr {$lanes / 2}]
set layer M5

proc bits {name first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc write_order {level groups} {
  set file [open constraints/$level.pins.csv w]
  puts $file "# Written by scripts/write_pin_order.tcl, west to east along the north edge"
  puts $file "order,port,group,side,layer"
  set order 0
  foreach {group ports} $groups {
    foreach port $ports {
      puts $file [join [list [incr order] $port $group north $::layer] ,]
    }
  }
  close $file
  puts "$level: $order pins"
}

# TOP
# Each lane column holds the SerDes of its front and rear lanes and one transport channel. The clock, resets and scan
# sit between the second and third columns, at the middle of the edge.
proc serdes {lane} {
  concat [bits sd_tx_data [expr {40 * $lane}] 40] "sd_tx_strobe\[$lane\]" "sd_rx_strobe\[$lane\]" \
    [bits sd_rx_data [expr {40 * $lane}] 40]
}

proc egress {channel} {
  set prefix tp_eg$channel
  concat [bits ${prefix}_data 0 64] [bits ${prefix}_conn 0 4] ${prefix}_sof ${prefix}_eof ${prefix}_half \
    ${prefix}_valid ${prefix}_ready [bits ${prefix}_credit 0 16]
}

proc ingress {channel} {
  set prefix tp_in$channel
  concat [bits ${prefix}_data 0 64] [bits ${prefix}_conn 0 4] ${prefix}_sof ${prefix}_eof ${prefix}_half \
    ${prefix}_err ${prefix}_valid ${prefix}_ready
}

set scan_ports [expr {2 * $lanes + 2}]
set top {}
for {set column 0} {$column < $columns} {incr column} {
  if {$column == $columns / 2} {
    lappend top control [concat core_clk core_rst_n fab_rst_n scan_en [bits scan_in 0 $scan_ports] \
      [bits scan_out 0 $scan_ports]]
  }
  set rear [expr {$column + $columns}]
  lappend top serdes$column [serdes $column] serdes$rear [serdes $rear]
  lappend top egress$column [egress $column] ingress$column [ingress $column]
}
lappend top ahb [concat [bits ahb_haddr 0 12] [bits ahb_hrdata 0 32] ahb_hready ahb_hreadyout ahb_hresp ahb_hsel \
  [bits ahb_hsize 0 3] [bits ahb_htrans 0 2] [bits ahb_hwdata 0 32] ahb_hwrite ahb_irq fab_clk]
write_order sas_link $top

# LANE
# The SerDes pins lie west, under the top's SerDes column, and the egress and ingress pins east, towards the port map.
set lane [list serdes [concat [bits sd_tx_data 0 40] sd_tx_strobe sd_rx_strobe [bits sd_rx_data 0 40]]]
lappend lane control [concat cfg_link_reset [bits cfg_replay_timeout 0 12] st_cw_bad st_cw_corrected st_frame_err \
  st_lock st_nak st_pkt_crc st_ready st_replay rst_n core_clk scan_en [bits scan_in 0 2] [bits scan_out 0 2]]
lappend lane egress [concat [bits eg_data 0 64] eg_slot eg_sof eg_eof eg_half eg_valid [bits eg_credit 0 2]]
lappend lane ingress [concat [bits in_data 0 64] in_slot in_sof in_eof in_err in_half in_valid [bits in_ready 0 2]]
write_order sas_lane $lane
