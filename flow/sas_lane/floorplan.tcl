source $::env(FLOW_DIR)/common/scan_swap.tcl
source $::env(FLOW_DIR)/sas_lane/pins.tcl
