# Sizes and swaps from flat timing at the slow corner: the top's cells on every flat setup path that ends below
# ECO_MARGIN ps change by eco/upsize.tcl, under a hold guard of ECO_HOLD_MARGIN ps at this corner. The changes are
# written to ECO_CHANGES for the top's routed database, where the guard runs at every corner. Environment: that of
# scripts/flat_load.tcl, with PROJECT_DIR, ECO_MARGIN, ECO_HOLD_MARGIN, ECO_ROUNDS and ECO_CHANGES. Exits with 1 when a
# path still ends below zero, and with 2 on an input that can't be read.
set misses 0
source [file join $::env(PROJECT_DIR) scripts/flat_load.tcl]
source [file join $::env(PROJECT_DIR) eco/upsize.tcl]

puts "flat setup before: [upsize_worst max] ps, hold [upsize_worst min] ps"
set changes [upsize_paths $::env(ECO_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_ROUNDS)]

set channel [open $::env(ECO_CHANGES) w]
puts $channel "# Written by eco/flat_upsize.tcl: instance and its new cell, from flat timing at $corner with a margin of\
  $::env(ECO_MARGIN) ps"
foreach change $changes {
  puts $channel [join $change " "]
}
close $channel

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {cap slew fanout} -digits 1 \
  > $reports/upsize_setup.rpt
set worst [upsize_worst max]
puts "flat setup after [llength $changes] changes: $worst ps, hold [upsize_worst min] ps"
if {$worst < 0} {
  puts "FAIL flat sizes: setup still $worst ps"
  exit 1
}
puts "PASS flat sizes"
