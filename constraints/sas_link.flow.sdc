# Layout times the functional mode with scan_en free, so that the shift paths get hold repair too
set scan_en_free 1
source constraints/sas_link.func.sdc

# Lane scan inputs
# The rear lanes' scan inputs cross about 300 um of the top, and routing takes back more than the repair's margin on
# them. Layout gives them 15 ps less of the budget; their hold has over 100 ps in hand at FF.
set_input_delay {*}$core -max 300 [get_ports [lrange $core_scan_inputs 1 end-1]]

# Transport channels
# The I/O ECO revision keeps the base's clock tree and nearly all of its cells, and gives the transport 370 ps each way.
# Layout times the transport ports at that budget already, so that their logic and its place suit both revisions.
set_input_delay {*}$core -max 370 $transport_inputs
set_output_delay {*}$core -max 370 $transport_outputs

# scan_en changes only between shift and capture, under the 10 ns shift clock, which is 14 core periods. Its paths get
# that much time, with the hold check kept on the launching edge.
set_multicycle_path -setup 14 -from [get_ports scan_en]
# Hold stays on the edge that launches, as for a one-cycle path
set_multicycle_path -hold 13 -from [get_ports scan_en]

# The bound on paths from core_clk to fab_clk would otherwise take scan_en to the fab_clk flops' scan enables too, and
# outrank the multicycle. Those paths get the same 14 core periods.
set_max_delay 9926 -from [get_ports scan_en] -to [get_clocks fab_clk]
