# CLOCK TRUNK
# core_clk enters at the middle of the north edge. A root buffer beside the pin drives two half-trunk buffers, each
# midway over its two lane columns, and these drive one column buffer in the strip above each lane column, so that the
# four columns sit at the same depth and wire length. Each column net then carries the clock pins of its two lanes and
# the top's own registers and clock gates above that column, and the tree builder puts the leaves under it, balancing
# the registers against the lanes' insertion delay from their timing view.
source $::env(FLOW_DIR)/sas_link/geometry.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set ::trunk_cell [$db findMaster BUFx12f_ASAP7_75t_SL]
set columns [expr {[lane_count] / 2}]

# Each buffer is named after the net that it drives, with _buffer added, since a netlist may not give both one name
proc trunk_buffer {name x y input} {
  set buffer [odb::dbInst_create [ord::get_db_block] $::trunk_cell ${name}_buffer]
  set output [odb::dbNet_create [ord::get_db_block] $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

proc centre_x {object} {
  set box [$object getBBox]
  ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Column centres and the strip's height over the front lanes
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sas_lane" && [regexp {(\d+)\D*$} [$inst getName] -> lane]} {
    dict set lanes $lane $inst
  }
}
set column_x {}
for {set column 0} {$column < $columns} {incr column} {
  lappend column_x [centre_x [dict get $lanes $column]]
}
set strip_y [expr {[ord::dbu_to_microns [[[dict get $lanes 0] getBBox] yMax]] + 4.0}]

# Root, half trunks and columns
set root [[$block findBTerm core_clk] getNet]
set sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set pin_x [centre_x [lindex [[$block findBTerm core_clk] getBPins] 0]]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set trunk [trunk_buffer clock_root $pin_x [expr {$die_top - 4.0}] $root]

set half [expr {$columns / 2}]
set column_nets {}
foreach {first last} [list 0 [expr {$half - 1}] $half [expr {$columns - 1}]] {
  set x [expr {([lindex $column_x $first] + [lindex $column_x $last]) / 2}]
  set half_net [trunk_buffer clock_half_$first $x [expr {$strip_y + 20.0}] $trunk]
  for {set column $first} {$column <= $last} {incr column} {
    lappend column_nets [trunk_buffer clock_column_$column [lindex $column_x $column] $strip_y $half_net]
  }
}

# Every sink of the root moves to the column whose centre lies nearest, and a lane to its own column
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sas_lane" && [regexp {(\d+)\D*$} [$inst getName] -> lane]} {
    set column [expr {$lane % $columns}]
  } else {
    set x [centre_x $inst]
    set column 0
    for {set other 1} {$other < $columns} {incr other} {
      if {abs($x - [lindex $column_x $other]) < abs($x - [lindex $column_x $column])} {
        set column $other
      }
    }
  }
  $iterm disconnect
  $iterm connect [lindex $column_nets $column]
}
puts [format "Clock trunk: root at x %.1f, columns at %s, %d sinks moved" $pin_x \
  [join [lmap x $column_x {format %.1f $x}] {, }] [llength $sinks]]

# The trunk above the columns is drawn here, so the tree builder must not buffer its nets again. It did so, in a way
# that followed the placement: with the M8 straps moved by 0.04 um, it put a buffer and a copy of the root buffer on
# the root net, the top's registers came 47 ps later on average, and the scan inputs to the rear lanes missed setup by
# 36 ps. The column nets are left to it, since they carry the leaves.
set_dont_touch [get_nets -quiet [list core_clk clock_root clock_half_*]]
puts "trunk nets kept: [llength [get_nets -quiet [list core_clk clock_root clock_half_*]]]"
