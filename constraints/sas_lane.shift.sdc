# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
source constraints/margins.sdc

# The SRAMs have a typical view only, so they take twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# Scan shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# The tester and the top take 4 ns of the shift period on every port
set_input_delay {*}$core -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
