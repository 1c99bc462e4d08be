# CLOCKS
create_clock -name core_clk -period 709 [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
source constraints/margins.sdc

# MODE
if {![info exists scan_en_free]} {
  # Functional mode: no scan shift. The layout flow leaves scan_en free instead, so that the shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/boundary.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fab [at_mean_arrival fab_clk]

# SerDes
set serdes_inputs [get_ports {sd_tx_strobe[*] sd_rx_strobe[*] sd_rx_data[*]}]
set_input_delay {*}$core -max 250 $serdes_inputs
set_input_delay {*}$core -min 0 $serdes_inputs
set_output_delay {*}$core -max 250 [get_ports {sd_tx_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {sd_tx_data[*]}]

# Transport channels, at the revised neighbour's 370 ps both ways
set transport_inputs [get_ports {tp_eg*_data[*] tp_eg*_conn[*] tp_eg*_sof tp_eg*_eof tp_eg*_half tp_eg*_valid tp_in*_ready}]
set_input_delay {*}$core -max 370 $transport_inputs
set_input_delay {*}$core -min 0 $transport_inputs
set transport_outputs [get_ports {tp_eg*_ready tp_eg*_credit[*] tp_in*_data[*] tp_in*_conn[*] tp_in*_sof tp_in*_eof tp_in*_half tp_in*_err tp_in*_valid}]
set_output_delay {*}$core -max 370 $transport_outputs
set_output_delay {*}$core -min 0 $transport_outputs

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fab -max 1250 $ahb_inputs
set_input_delay {*}$fab -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_output_delay {*}$fab -max 1250 $ahb_outputs
set_output_delay {*}$fab -min 0 $ahb_outputs

# Scan, with the last chain on fab_clk
set lanes [llength [get_ports {sd_tx_strobe[*]}]]
set fab_chain [expr {2 * $lanes + 1}]
set core_scan_inputs [list scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < $fab_chain} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 285 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 285 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$fab -max 1250 [get_ports "scan_in\[$fab_chain\]"]
set_input_delay {*}$fab -min 0 [get_ports "scan_in\[$fab_chain\]"]
set_output_delay {*}$fab -max 1250 [get_ports "scan_out\[$fab_chain\]"]
set_output_delay {*}$fab -min 0 [get_ports "scan_out\[$fab_chain\]"]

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
# Paths from core_clk to fab_clk end at two-stage synchronizers or at registers that a synchronized handshake loads while the
# data is held. One core period bounds their skew against the request, which is at least two fab_clk cycles behind.
set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Hold across the asynchronous clocks has no meaning, the handshake keeps the data stable
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Paths from fab_clk to core_clk are bounded in the same way
set_max_delay 709 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Hold across the asynchronous clocks has no meaning, the handshake keeps the data stable
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
