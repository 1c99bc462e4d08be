# SIZES AND THRESHOLD SWAPS
# Sizes and swaps the cells of the late paths of ECO_INPUT by the hook ECO_SIZE_TCL, on parasitics extracted from its
# routed wires. The port buffers of the transport ports were kept from sizing in the base, and are freed here, since
# the moved ones now drive the long wires. A grown cell that overlaps its neighbours is legalized and its nets routed
# again by the hook ECO_ROUTE_TCL. Writes ECO_OUTPUT.
source $::env(PROJECT_DIR)/eco/load.tcl
source $::env(PROJECT_DIR)/eco/changes.tcl
source $::env(ECO_ROUTE_TCL)
eco_load $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]
set before [eco_cells]
eco_extract $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].spef
eco_report "before the sizes"
eco_route_begin

set freed 0
foreach bterm [$block getBTerms] {
  if {![string match tp_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      incr freed
    }
  }
}
puts "freed $freed transport port buffers for sizing"

source $::env(ECO_SIZE_TCL)
eco_report "after the sizes, on the old wires"
set locked [eco_hold_others $before]
eco_route_finish
eco_release $locked
eco_report "after the sizes"
eco_report_changes "sizes" $before [eco_cells]
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
