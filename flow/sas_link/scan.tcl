# The lanes' chains pass the top on their own, through scan ports 2l and 2l + 1 of lane l. The top's own flops form one
# chain for each clock, after the lanes' chains.
source $::env(FLOW_DIR)/sas_link/geometry.tcl
set lanes [lane_count]
set ::scan_chains [list [list [expr {2 * $lanes}] core_clk all] [list [expr {2 * $lanes + 1}] fab_clk all]]
set ::scan_resets {core_rst_n 0 fab_rst_n 0}
source $::env(FLOW_DIR)/common/scan_stitch.tcl

source $::env(FLOW_DIR)/common/port_buffers.tcl
