# SIZES AND SWAPS FROM FLAT TIMING
# Applies the changes that flat timing at the slow corner found (ECO_CHANGES), then changes on the top's own paths below
# ECO_SETUP_MARGIN ps, both by eco/upsize.tcl under its hold guard at every corner of the flow (ECO_HOLD_MARGIN ps).
# A register twin that the guard takes back for a scan link alone is applied again with an ECO_HOLD_BUFFER cell ahead
# of that link's scan input.
# Cells that grew are legalized and their nets routed again by the hook ECO_ROUTE_TCL. Writes ECO_OUTPUT, and the
# changes that stand to ECO_CHANGES_OUT.
source $::env(PROJECT_DIR)/eco/load.tcl
source $::env(PROJECT_DIR)/eco/changes.tcl
source $::env(PROJECT_DIR)/eco/upsize.tcl
source $::env(ECO_ROUTE_TCL)
eco_load $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set before [eco_cells]
eco_extract $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].spef
eco_report "before the changes"
eco_route_begin

set flat {}
set channel [open $::env(ECO_CHANGES)]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 2} {
    error "unreadable line in $::env(ECO_CHANGES): $line"
  }
  lappend flat $line
}
close $channel
set kept [upsize_list $flat $::env(ECO_HOLD_MARGIN)]
lappend kept {*}[upsize_scan_hold $flat $kept $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_BUFFER)]
set own [upsize_paths $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) 4]

set channel [open $::env(ECO_CHANGES_OUT) w]
puts $channel "# Written by eco/apply.tcl: instance and its new cell. [llength $kept] of [llength $flat] changes from flat\
  timing, then [llength $own] for the top's own setup paths below $::env(ECO_SETUP_MARGIN) ps."
foreach change [concat $kept $own] {
  puts $channel [join $change " "]
}
close $channel
puts "changes: [llength $kept] of [llength $flat] from flat timing and [llength $own] on the top's own paths"
eco_report "after the changes, on the old wires"

set locked [eco_hold_others $before]
eco_route_finish
eco_release $locked
eco_report "after the changes"
eco_report_changes "changes" $before [eco_cells]
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
