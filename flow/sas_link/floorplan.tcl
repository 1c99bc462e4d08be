source $::env(FLOW_DIR)/common/scan_swap.tcl
source $::env(FLOW_DIR)/sas_link/pins.tcl
source $::env(FLOW_DIR)/sas_link/landing.tcl
