# CLOCKS
create_clock -name core_clk -period 709 [get_ports core_clk]
source constraints/margins.sdc

# The SRAMs have a typical view only, so they take twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
if {![info exists scan_en_free]} {
  # Functional mode: no scan shift. The layout flow leaves scan_en free instead, so that the shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/boundary.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# SerDes, through the top's port buffer and over the front lane
set serdes_inputs [get_ports {sd_tx_strobe sd_rx_strobe sd_rx_data[*]}]
set_input_delay {*}$core -max 375 $serdes_inputs
set_input_delay {*}$core -min 0 $serdes_inputs
set_output_delay {*}$core -max 375 [get_ports {sd_tx_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {sd_tx_data[*]}]

# Port map and reset tree in the top
set top_inputs [get_ports {eg_data[*] eg_slot eg_sof eg_eof eg_half eg_valid in_ready[*] rst_n}]
set_input_delay {*}$core -max 200 $top_inputs
set_input_delay {*}$core -min 0 $top_inputs
set top_outputs [get_ports {eg_credit[*] in_data[*] in_slot in_sof in_eof in_err in_half in_valid st_*}]
set_output_delay {*}$core -max 200 $top_outputs
set_output_delay {*}$core -min 0 $top_outputs

# Configuration registers, one set for all lanes
set_input_delay {*}$core -max 400 [get_ports cfg_*]
set_input_delay {*}$core -min 0 [get_ports cfg_*]

# Scan
set_input_delay {*}$core -max 200 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
