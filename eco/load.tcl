# Loads an ECO step's database with the ECO revision's constraints, its clocks propagated, and the parasitics of the
# routed wires extracted for every corner of the flow.
proc eco_load {odb} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FLOW_DIR)/sas_link/final.tcl
}

proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_report {label} {
  puts [format "%s: worst setup %.1f ps, tns %.1f ps, worst hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [total_negative_slack -max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
