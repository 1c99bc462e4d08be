../../../rtl/gf1024_cmul.v
../../../rtl/gf1024_square.v
../../../rtl/gf1024_mul.v
../../../rtl/rs_block_syn.v
../../../rtl/rs_pair_syn.v
../../../rtl/rs_enc.v
../../../rtl/rs_dec.v
../../../rtl/clock_gate.v
../../../rtl/pcs_scrambler.v
../../../rtl/pcs_descrambler.v
../../../rtl/pcs_tx.v
../../../rtl/pcs_rx_gearbox.v
../../../rtl/pcs_rx_lock.v
../../../rtl/pcs_rx.v
