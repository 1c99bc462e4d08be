# Two chains, the lane's flops west and east of their median x, on the lane's own scan ports
set ::scan_chains {{0 core_clk west} {1 core_clk east}}
set ::scan_resets {rst_n 0}
source $::env(FLOW_DIR)/common/scan_stitch.tcl
