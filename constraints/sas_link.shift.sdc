# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
source constraints/margins.sdc

# MODE
# Scan shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fab [at_mean_arrival fab_clk]

# The tester takes 4 ns of the shift period on every port, AHB-Lite and the last chain on fab_clk
set lanes [llength [get_ports {sd_tx_strobe[*]}]]
set fab_chain [expr {2 * $lanes + 1}]
set fab_inputs [get_ports [list ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready "scan_in\[$fab_chain\]"]]
set fab_outputs [get_ports [list ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq "scan_out\[$fab_chain\]"]]
set fab_names [lmap port [concat $fab_inputs $fab_outputs] {get_full_name $port}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni [concat $fab_names core_rst_n fab_rst_n]} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ni $fab_names} {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fab -max 4000 $fab_inputs
set_input_delay {*}$fab -min 0 $fab_inputs
set_output_delay {*}$fab -max 4000 $fab_outputs
set_output_delay {*}$fab -min 0 $fab_outputs

# RESETS
# core_rst_n asserts at the reset synchronizer's clear pins and is released through its two stages, so only the wire is bounded
set_max_delay 709 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer takes any release time, so the reset pin has no hold check
set_false_path -hold -from [get_ports core_rst_n]
# fab_rst_n is handled in the same way by the fab_clk synchronizer
set_max_delay 709 -ignore_clock_latency -from [get_ports fab_rst_n]
# The synchronizer takes any release time, so the reset pin has no hold check
set_false_path -hold -from [get_ports fab_rst_n]

# CROSSINGS
# Functional paths between the clocks are bounded as in functional mode, since the same wires carry them. Shift paths never
# cross, because each chain stays in one clock domain.
set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Hold across the asynchronous clocks has no meaning, the handshake keeps the data stable
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Paths from fab_clk to core_clk are bounded in the same way
set_max_delay 709 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Hold across the asynchronous clocks has no meaning, the handshake keeps the data stable
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
