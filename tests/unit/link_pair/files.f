../common/ICGx1_ASAP7_75t_R.v
../../../rtl/clock_gate.v
../../../rtl/gf1024_cmul.v
../../../rtl/gf1024_square.v
../../../rtl/gf1024_mul.v
../../../rtl/rs_block_syn.v
../../../rtl/rs_pair_syn.v
../../../rtl/rs_enc.v
../../../rtl/rs_dec.v
../../../rtl/pcs_scrambler.v
../../../rtl/pcs_descrambler.v
../../../rtl/pcs_tx.v
../../../rtl/pcs_rx_gearbox.v
../../../rtl/pcs_rx_lock.v
../../../rtl/pcs_rx.v
../../../rtl/crc32_dword.v
../../../rtl/sram_1r1w_128x64.v
../../../rtl/macros/fakeregfile_128x64.v
../../../rtl/lane_eg.v
../../../rtl/replay_buf.v
../../../rtl/tx_sched.v
../../../rtl/tx_pkt.v
../../../rtl/tx_crc.v
../../../rtl/link_ctrl.v
../../../rtl/rx_pkt.v
../../../rtl/reasm_buf.v
../../../rtl/sas_lane.v
tb_link_pair.sv
