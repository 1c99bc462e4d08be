# SETUP REPAIR
# Setup is repaired on the placed cells, so that placement ends close to the clock. Hold waits for the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
