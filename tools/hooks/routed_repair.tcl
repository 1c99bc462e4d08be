# Setup and hold repaired on extracted parasitics after detailed routing, with the changed nets routed again. The top's
# lane-to-port-map paths lost 25 ps between global and detailed routing. The hold margin is the flow's, which this stage
# no longer sees. Setup aims 12 ps above zero: a repair that ended at +0.4 ps by its own extraction measured -0.8 ps in
# sign-off, and a rear lane's SerDes output that sign-off passed by 2.9 ps through the lane's timing view missed by
# 3.2 ps in flat timing, where the lane's own clock tree and parasitics stand in for the view.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -setup_margin 12 -hold_margin 6
