{
  "top": "sas_lane",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sram_1r1w_128x64.v",
    "rtl/crc32_dword.v",
    "rtl/gf1024_mul.v",
    "rtl/gf1024_cmul.v",
    "rtl/gf1024_square.v",
    "rtl/lane_eg.v",
    "rtl/replay_buf.v",
    "rtl/tx_sched.v",
    "rtl/tx_crc.v",
    "rtl/tx_pkt.v",
    "rtl/pcs_scrambler.v",
    "rtl/rs_enc.v",
    "rtl/pcs_tx.v",
    "rtl/pcs_rx_gearbox.v",
    "rtl/pcs_rx_lock.v",
    "rtl/rs_block_syn.v",
    "rtl/rs_pair_syn.v",
    "rtl/rs_dec.v",
    "rtl/pcs_descrambler.v",
    "rtl/pcs_rx.v",
    "rtl/rx_pkt.v",
    "rtl/reasm_buf.v",
    "rtl/link_ctrl.v",
    "rtl/sas_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sas_link_tb",
    "files": [
      "rtl/sync_2ff.v",
      "rtl/reset_sync.v",
      "rtl/reset_tree.v",
      "rtl/ahb_regs.v",
      "rtl/cfg_cross.v",
      "rtl/stat_cross.v",
      "rtl/lane_counters.v",
      "rtl/pm_conn_table.v",
      "rtl/pm_credit.v",
      "rtl/pm_steer.v",
      "rtl/pm_eg_channel.v",
      "rtl/pm_eg_arbiter.v",
      "rtl/pm_in_buffer.v",
      "rtl/pm_in_channel.v",
      "rtl/port_map.v",
      "rtl/sas_link.v",
      "tb/sas_link_tb_pkg.sv",
      "tb/sas_link_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_lane[0].u_lane",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=link_reset",
      "+test=errors",
      "+test=lengths",
      "+test=arbitration",
      "+test=remap",
      "+test=registers",
      "+test=wide",
      "+test=replay",
      "+test=full_buffer,channel_change,block_slip,three_errors,credit_channel"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/line.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sas_lane/config.mk",
    "sdc": [
      "constraints/sas_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
