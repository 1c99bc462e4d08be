# Layout times the functional mode with scan_en free, so that the shift paths get hold repair too
set scan_en_free 1
source constraints/sas_lane.func.sdc

# scan_en changes only between shift and capture, under the 10 ns shift clock, which is 14 core periods. Its paths get
# that much time, with the hold check kept on the launching edge.
set_multicycle_path -setup 14 -from [get_ports scan_en]
# Hold stays on the edge that launches, as for a one-cycle path
set_multicycle_path -hold 13 -from [get_ports scan_en]
