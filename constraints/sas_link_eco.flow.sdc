# The ECO revision's layout times its functional mode with scan_en free, so that the shift paths get hold repair too
set scan_en_free 1
source constraints/sas_link_eco.func.sdc

# Lane scan inputs, with the base's 15 ps of margin
set_input_delay {*}$core -max 300 [get_ports [lrange $core_scan_inputs 1 end-1]]

# scan_en changes only between shift and capture, under the 10 ns shift clock, which is 14 core periods. Its paths get
# that much time, with the hold check kept on the launching edge.
set_multicycle_path -setup 14 -from [get_ports scan_en]
# Hold stays on the edge that launches, as for a one-cycle path
set_multicycle_path -hold 13 -from [get_ports scan_en]

# The bound on paths from core_clk to fab_clk would otherwise take scan_en to the fab_clk flops' scan enables too, and
# outrank the multicycle. Those paths get the same 14 core periods.
set_max_delay 9926 -from [get_ports scan_en] -to [get_clocks fab_clk]
