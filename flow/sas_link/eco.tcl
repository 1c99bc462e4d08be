# SETUP ECO ON THE ROUTED TOP
# Threshold-voltage swaps on the filled database, which the final report then writes out again with its GDS. The swaps
# found by flat timing at the slow corner (ECO_SWAPS) come first, then the top's own setup paths below ECO_MARGIN ps,
# both under the hold guard of scripts/vt_swap.tcl (ECO_HOLD_MARGIN ps) at every corner of the flow. Every swap that
# stands is written to ECO_OUT. The repair after detailed routing aims above zero, and still left one path 0.4 ps short
# at sign-off and one rear lane's SerDes output 1.9 ps short in flat timing; a swap keeps the cell's outline and pins,
# so nothing is placed or routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics extracted from the routed wires, read for each corner, as sign-off reads them
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(ECO_OUT)].spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

source $::env(PROJECT_DIR)/scripts/vt_swap.tcl
proc worst {delay} {
  vt_swap_worst $delay
}
puts "before the ECO: worst setup [worst max] ps, hold [worst min] ps"
report_checks -path_delay max -group_path_count 5 -format end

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
set own [vt_swap_paths $::env(ECO_MARGIN) $::env(ECO_HOLD_MARGIN) {} 10]

set channel [open $::env(ECO_OUT) w]
puts $channel "# Written by flow/sas_link/eco.tcl: instance and its SLVT cell. [llength $kept] of [llength $flat] swaps from\
  flat timing, then [llength $own] for the top's own setup paths below $::env(ECO_MARGIN) ps."
foreach swap [concat $kept $own] {
  puts $channel [join $swap " "]
}
close $channel
puts "after the ECO: [llength $kept] flat and [llength $own] own swaps; worst setup [worst max] ps, hold [worst min] ps"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
