# THRESHOLD SWAPS FROM FLAT TIMING
# Swaps to SLVT the cells that flat timing at the slow corner found on late paths (ECO_SWAPS), and then the cells on the
# top's own paths below ECO_SETUP_MARGIN ps, both under the hold guard of scripts/vt_swap.tcl at every corner of the
# flow (ECO_HOLD_MARGIN ps). A cell and its SLVT twin share their outline and pins, so nothing is placed or routed
# again. Writes ECO_OUTPUT and the swaps that stand to ECO_SWAPS_OUT.
source $::env(PROJECT_DIR)/eco/load.tcl
source $::env(PROJECT_DIR)/eco/changes.tcl
source $::env(PROJECT_DIR)/scripts/vt_swap.tcl
eco_load $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set before [eco_cells]
eco_extract $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].spef
eco_report "before the swaps"

set flat {}
set channel [open $::env(ECO_SWAPS)]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 2} {
    error "unreadable line in $::env(ECO_SWAPS): $line"
  }
  lappend flat $line
}
close $channel
set kept [vt_swap_list $flat $::env(ECO_HOLD_MARGIN)]
set own [vt_swap_paths $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) {} 10]

set channel [open $::env(ECO_SWAPS_OUT) w]
puts $channel "# Written by eco/swaps.tcl: instance and its SLVT cell. [llength $kept] of [llength $flat] swaps from flat\
  timing, then [llength $own] for the top's own setup paths below $::env(ECO_SETUP_MARGIN) ps."
foreach swap [concat $kept $own] {
  puts $channel [join $swap " "]
}
close $channel
puts "swaps: [llength $kept] of [llength $flat] from flat timing and [llength $own] on the top's own paths"
eco_report "after the swaps"
eco_report_changes "swaps" $before [eco_cells]
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
