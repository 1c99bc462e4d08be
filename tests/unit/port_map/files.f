rtl/clock_gate.v
tests/unit/common/ICGx1_ASAP7_75t_R.v
rtl/port_map.v
rtl/pm_conn_table.v
rtl/pm_steer.v
rtl/pm_credit.v
rtl/pm_eg_channel.v
rtl/pm_eg_arbiter.v
rtl/pm_in_buffer.v
rtl/pm_in_channel.v
tests/unit/port_map/tb_port_map.sv
