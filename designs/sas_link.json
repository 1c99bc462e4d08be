{
  "top": "sas_link",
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
    "rtl/sas_lane.v",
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
    "rtl/sas_link.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sas_link_tb",
    "files": [
      "tb/sas_link_tb_pkg.sv",
      "tb/sas_link_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
    "fakeregfile_128x64",
    "sas_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sas_link/config.mk",
    "sdc": [
      "constraints/sas_link.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
