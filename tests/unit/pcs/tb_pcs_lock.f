-F pcs_rtl.f
../common/ICGx1_ASAP7_75t_R.v
pcs_ref.sv
tb_pcs_lock.sv
