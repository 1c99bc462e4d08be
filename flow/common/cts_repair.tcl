# PORT BUDGETS AFTER THE TREE
# Port delays count from the registers' mean clock arrival, which exists only now, so the constraints are read again
# before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
