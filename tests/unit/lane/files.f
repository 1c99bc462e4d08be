-F ../pcs/pcs_rtl.f
../common/ICGx1_ASAP7_75t_R.v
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
tb_lane.sv
