# Setup and hold repaired on extracted parasitics after detailed routing, with the changed nets routed again. The top's
# lane-to-port-map paths lost 25 ps between global and detailed routing. The hold margin is the flow's, which this stage
# no longer sees. Setup aims 5 ps above zero, because a repair that ended at +0.4 ps by its own extraction measured
# -0.8 ps in sign-off.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -setup_margin 5 -hold_margin 6
