# FILL
# Fills the sites that the ECO's cells left empty, with the flow's filler cells under a prefix of their own, connects
# every new cell to the supplies, and writes the flow's filled database and constraints, from which the final report
# and the GDS are written as in the base.
source $::env(PROJECT_DIR)/eco/load.tcl
source $::env(PROJECT_DIR)/eco/changes.tcl
eco_load $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set before [eco_cells]

filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
check_placement
global_connect
eco_report_changes "fill" $before [eco_cells]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(SDC_FILE) $::env(RESULTS_DIR)/6_1_fill.sdc
