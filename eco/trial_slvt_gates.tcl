# A trial that the ECO does not make: the data clock gates of the moved egress channels swapped in place to their SLVT
# twin on the routed layout, ECO_INPUT, and timed again on its extracted parasitics (SPEF) with no legalization or
# routing. Prints the worst setup paths before and after.
source $::env(PROJECT_DIR)/eco/load.tcl
eco_load $::env(RESULTS_DIR)/$::env(ECO_INPUT)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF)
}

proc trial_worst {label} {
  eco_report $label
  foreach end [find_timing_paths -path_delay max -group_path_count 8 -endpoint_path_count 1 -sort_by_slack -slack_max 0] {
    puts [format "%s: %.1f ps %s to %s" $label [sta::time_sta_ui [$end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

trial_worst "RVT gates"
foreach channel {2 3} {
  foreach gate {data0 data1} {
    set name u_port_map.g_eg_channel\[$channel\].u_channel.u_${gate}_gate.u_icg
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "no clock gate $name"
    }
    $inst setDoNotTouch 0
    replace_cell [get_cells $name] [lindex [get_lib_cells */ICGx1_ASAP7_75t_SL] 0]
  }
}
trial_worst "SLVT gates"
foreach end [find_timing_paths -path_delay max -group_path_count 4 -endpoint_path_count 1 \
    -to [get_pins -hierarchical u_port_map.g_eg_channel*.u_channel.u_data*_gate.u_icg/ENA]] {
  puts [format "SLVT gates, gate enable: %.1f ps %s" [sta::time_sta_ui [$end slack]] \
    [get_full_name [get_property $end endpoint]]]
}
