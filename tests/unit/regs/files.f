rtl/sync_2ff.v
rtl/reset_sync.v
rtl/reset_tree.v
rtl/lane_counters.v
rtl/cfg_cross.v
rtl/stat_cross.v
rtl/ahb_regs.v
tests/unit/regs/tb_regs.sv
