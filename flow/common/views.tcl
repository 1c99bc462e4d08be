# TIMING AND ABSTRACT VIEWS
# One corner a session, from the database of VIEW_SOURCE, with the layout constraints less the port drivers. A routed
# database is extracted, an earlier one estimated from placement.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match 6_* $::env(VIEW_SOURCE)]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(VIEW_DIR)/$::env(DESIGN_NAME)_[lindex $::env(CORNERS) 0].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The view holds no source latency of the clock
set_clock_latency -source 0 [all_clocks]
set corner [lindex $::env(CORNERS) 0]
write_timing_model $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
