# Setup ECO from flat timing at the slow corner. The top's own cells on every flat setup path that ends below
# ECO_MARGIN ps are swapped to SLVT, which keeps their outlines and pins, under a hold guard of ECO_HOLD_MARGIN ps at
# this corner. The swaps are written to ECO_SWAPS for the top's routed database, where the guard runs at every corner.
# The lanes are hardened and keep their cells. Environment: that of scripts/flat_load.tcl, with ECO_MARGIN,
# ECO_HOLD_MARGIN and ECO_SWAPS. Exits with 1 when a path still ends below zero, and with 2 on an input that can't be
# read.
source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]

set margin $::env(ECO_MARGIN)
set before [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
if {$before eq ""} {
  stop "no constrained setup path"
}
puts "flat setup before the ECO: [ps [$before slack]] ps, [name [get_property $before endpoint]]"
set swaps [vt_swap_paths $margin $::env(ECO_HOLD_MARGIN) [lmap lane $lane_cells {name $lane}] 10]

set channel [open $::env(ECO_SWAPS) w]
puts $channel "# Written by scripts/flat_eco.tcl: instance and its SLVT cell, from flat timing at $corner with a margin of\
  $margin ps"
foreach swap $swaps {
  puts $channel [join $swap " "]
}
close $channel

set after [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set hold [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
puts "flat setup after [llength $swaps] swaps: [ps [$after slack]] ps, [name [get_property $after endpoint]];\
  hold [ps [$hold slack]] ps"
if {[$after slack] < 0} {
  puts "FAIL flat ECO: setup still [ps [$after slack]] ps"
  exit 1
}
puts "PASS flat ECO"
