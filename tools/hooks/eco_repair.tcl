# Setup and hold repair of the ECO revision on extracted parasitics: laypnr sizes, swaps and buffers the late paths,
# first moves late long nets to faster layers, routes what changed and extracts again, and takes back a round that
# does not gain. ECO_SETUP_MARGIN and ECO_HOLD_MARGIN are in ps.
# The frozen netlist allows sizes, buffers, inverter pairs and cloned gates only, so logic is neither rebuilt nor
# pin-swapped. The clock tree is frozen too: the clock network is dont_touch, and the last-gasp steps, which shift
# register clocks to close a near miss, are left out. Cells are not moved along late paths, so that only the repair's
# own cells and their neighbours in legalization change place.
set_opt_config -keep_logic 1
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    incr clock_nets
  }
}
puts "dont_touch on $clock_nets clock nets"
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin $::env(ECO_HOLD_MARGIN) -repair_args [list -skip_cell_moves -skip_last_gasp]
