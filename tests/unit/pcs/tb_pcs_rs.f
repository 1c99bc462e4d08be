-F pcs_rtl.f
pcs_ref.sv
tb_pcs_rs.sv
