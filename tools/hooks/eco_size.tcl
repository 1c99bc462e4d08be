# Setup repair of the ECO revision by sizes and threshold swaps alone, on the parasitics read for each corner: laypnr
# adds and removes no cell, rebuilds no logic, moves no cell along the paths and leaves the clock tree as it is (the
# last-gasp steps would shift register clocks). ECO_SETUP_MARGIN is in ps.
# Area counts little here, since only the cells of late paths grow: a percent of the period is priced at 30% of area.
set_opt_config -keep_logic 1 -area_per_period 30
repair_timing -setup -sequence {size vt_swap} -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_last_gasp \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
