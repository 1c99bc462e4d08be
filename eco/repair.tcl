# TIMING REPAIR
# Repairs setup and hold of ECO_INPUT against the ECO revision's budgets by the hook ECO_REPAIR_TCL, which routes what
# it changes, and writes ECO_OUTPUT with the list of changed cells.
source $::env(PROJECT_DIR)/eco/load.tcl
source $::env(PROJECT_DIR)/eco/changes.tcl
eco_load $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set before [eco_cells]

source $::env(ECO_REPAIR_TCL)
eco_report "after the repair"
set changes [eco_report_changes "repair" $before [eco_cells]]
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
