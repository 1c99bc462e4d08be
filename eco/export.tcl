# Writes the DEF and the netlist of an ECO step's database, ECO_INPUT, to ECO_DEF and ECO_NETLIST
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
write_def $::env(ECO_DEF)
write_verilog $::env(ECO_NETLIST) -remove_cells [find_physical_only_masters]
