tb_link_rx.sv
../../../rtl/rx_pkt.v
../../../rtl/reasm_buf.v
../../../rtl/crc32_dword.v
../../../rtl/sram_1r1w_128x64.v
../../../rtl/macros/fakeregfile_128x64.v
../../../rtl/clock_gate.v
../common/ICGx1_ASAP7_75t_R.v
