// Block top: reset synchronizers and trees, the lane partitions, the port map and the register side.
module sas_link #(
  parameter LANES = 8
) (
  // CLOCKS, RESETS AND TEST
  input  wire                  core_clk,
  input  wire                  fab_clk,
  input  wire                  core_rst_n,
  input  wire                  fab_rst_n,
  input  wire                  scan_en,
  input  wire [2*LANES+1:0]    scan_in,
  output wire [2*LANES+1:0]    scan_out,

  // SERDES
  output wire [40*LANES-1:0]   sd_tx_data,
  input  wire [LANES-1:0]      sd_tx_strobe,
  input  wire [40*LANES-1:0]   sd_rx_data,
  input  wire [LANES-1:0]      sd_rx_strobe,

  // TRANSPORT CHANNEL 0
  input  wire [63:0]           tp_eg0_data,
  input  wire [3:0]            tp_eg0_conn,
  input  wire                  tp_eg0_sof,
  input  wire                  tp_eg0_eof,
  input  wire                  tp_eg0_half,
  input  wire                  tp_eg0_valid,
  output wire                  tp_eg0_ready,
  output wire [15:0]           tp_eg0_credit,
  output wire [63:0]           tp_in0_data,
  output wire [3:0]            tp_in0_conn,
  output wire                  tp_in0_sof,
  output wire                  tp_in0_eof,
  output wire                  tp_in0_half,
  output wire                  tp_in0_err,
  output wire                  tp_in0_valid,
  input  wire                  tp_in0_ready,

  // TRANSPORT CHANNEL 1
  input  wire [63:0]           tp_eg1_data,
  input  wire [3:0]            tp_eg1_conn,
  input  wire                  tp_eg1_sof,
  input  wire                  tp_eg1_eof,
  input  wire                  tp_eg1_half,
  input  wire                  tp_eg1_valid,
  output wire                  tp_eg1_ready,
  output wire [15:0]           tp_eg1_credit,
  output wire [63:0]           tp_in1_data,
  output wire [3:0]            tp_in1_conn,
  output wire                  tp_in1_sof,
  output wire                  tp_in1_eof,
  output wire                  tp_in1_half,
  output wire                  tp_in1_err,
  output wire                  tp_in1_valid,
  input  wire                  tp_in1_ready,

  // TRANSPORT CHANNEL 2
  input  wire [63:0]           tp_eg2_data,
  input  wire [3:0]            tp_eg2_conn,
  input  wire                  tp_eg2_sof,
  input  wire                  tp_eg2_eof,
  input  wire                  tp_eg2_half,
  input  wire                  tp_eg2_valid,
  output wire                  tp_eg2_ready,
  output wire [15:0]           tp_eg2_credit,
  output wire [63:0]           tp_in2_data,
  output wire [3:0]            tp_in2_conn,
  output wire                  tp_in2_sof,
  output wire                  tp_in2_eof,
  output wire                  tp_in2_half,
  output wire                  tp_in2_err,
  output wire                  tp_in2_valid,
  input  wire                  tp_in2_ready,

  // TRANSPORT CHANNEL 3
  input  wire [63:0]           tp_eg3_data,
  input  wire [3:0]            tp_eg3_conn,
  input  wire                  tp_eg3_sof,
  input  wire                  tp_eg3_eof,
  input  wire                  tp_eg3_half,
  input  wire                  tp_eg3_valid,
  output wire                  tp_eg3_ready,
  output wire [15:0]           tp_eg3_credit,
  output wire [63:0]           tp_in3_data,
  output wire [3:0]            tp_in3_conn,
  output wire                  tp_in3_sof,
  output wire                  tp_in3_eof,
  output wire                  tp_in3_half,
  output wire                  tp_in3_err,
  output wire                  tp_in3_valid,
  input  wire                  tp_in3_ready,

  // AHB-LITE
  input  wire                  ahb_hsel,
  input  wire [11:0]           ahb_haddr,
  input  wire [1:0]            ahb_htrans,
  input  wire                  ahb_hwrite,
  input  wire [2:0]            ahb_hsize,
  input  wire [31:0]           ahb_hwdata,
  input  wire                  ahb_hready,
  output wire [31:0]           ahb_hrdata,
  output wire                  ahb_hreadyout,
  output wire                  ahb_hresp,
  output wire                  ahb_irq
);

  localparam N          = 2 * LANES;
  localparam PORT_MAP   = LANES;            // core reset copies after the lanes' own
  localparam CFG_CORE   = LANES + 1;
  localparam STAT_CORE  = LANES + 2;
  localparam COUNTERS   = LANES + 3;

  // RESETS
  wire                  core_rst_sync;
  wire                  fab_rst_sync;
  wire [LANES+3:0]      core_rst_copy;
  wire [2:0]            fab_rst_copy;       // registers, configuration crossing, status crossing

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .pin_rst_n (core_rst_n),
    .rst_n     (core_rst_sync)
  );

  reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .pin_rst_n (fab_rst_n),
    .rst_n     (fab_rst_sync)
  );

  reset_tree #(.COPIES(LANES + 4)) u_core_reset_tree (
    .clk      (core_clk),
    .rst_n_in (core_rst_sync),
    .rst_n    (core_rst_copy)
  );

  reset_tree #(.COPIES(3)) u_fab_reset_tree (
    .clk      (fab_clk),
    .rst_n_in (fab_rst_sync),
    .rst_n    (fab_rst_copy)
  );

  // LANE EGRESS AND INGRESS
  wire [64*LANES-1:0]   eg_data;
  wire [LANES-1:0]      eg_slot;
  wire [LANES-1:0]      eg_sof;
  wire [LANES-1:0]      eg_eof;
  wire [LANES-1:0]      eg_half;
  wire [LANES-1:0]      eg_valid;
  wire [N-1:0]          eg_credit;
  wire [64*LANES-1:0]   in_data;
  wire [LANES-1:0]      in_slot;
  wire [LANES-1:0]      in_sof;
  wire [LANES-1:0]      in_eof;
  wire [LANES-1:0]      in_err;
  wire [LANES-1:0]      in_half;
  wire [LANES-1:0]      in_valid;
  wire [N-1:0]          in_ready;

  // CONFIGURATION AND STATUS
  wire                  cfg_loaded;
  wire [N-1:0]          cfg_conn_enable;
  wire [2*N-1:0]        cfg_conn_channel;
  wire [2*N-1:0]        cfg_conn_width;
  wire [LANES-1:0]      cfg_link_reset;
  wire [11:0]           cfg_replay_timeout;
  wire [N-1:0]          conn_enable;
  wire [N-1:0]          conn_idle;
  wire [2*N-1:0]        conn_channel;
  wire [2*N-1:0]        conn_width;

  wire [LANES-1:0]      st_lock;
  wire [LANES-1:0]      st_ready;
  wire [LANES-1:0]      st_cw_corrected;
  wire [LANES-1:0]      st_cw_bad;
  wire [LANES-1:0]      st_pkt_crc;
  wire [LANES-1:0]      st_nak;
  wire [LANES-1:0]      st_replay;
  wire [LANES-1:0]      st_frame_err;
  wire [LANES*192-1:0]  count;

  wire [N-1:0]          reg_conn_enable;
  wire [2*N-1:0]        reg_conn_channel;
  wire [2*N-1:0]        reg_conn_width;
  wire [LANES-1:0]      reg_link_reset;
  wire [11:0]           reg_replay_timeout;

  wire                  stat_read_wait;
  wire [6:0]            stat_read_index;
  wire                  stat_read_ready;
  wire [31:0]           stat_read_data;
  wire                  stat_core_up;
  wire [LANES-1:0]      stat_lane_down;

  // LANES
  genvar l;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      sas_lane u_lane (
        .core_clk           (core_clk),
        .rst_n              (core_rst_copy[l]),
        .scan_en            (scan_en),
        .scan_in            (scan_in[2*l +: 2]),
        .scan_out           (scan_out[2*l +: 2]),
        .sd_tx_data         (sd_tx_data[40*l +: 40]),
        .sd_tx_strobe       (sd_tx_strobe[l]),
        .sd_rx_data         (sd_rx_data[40*l +: 40]),
        .sd_rx_strobe       (sd_rx_strobe[l]),
        .eg_data            (eg_data[64*l +: 64]),
        .eg_slot            (eg_slot[l]),
        .eg_sof             (eg_sof[l]),
        .eg_eof             (eg_eof[l]),
        .eg_half            (eg_half[l]),
        .eg_valid           (eg_valid[l]),
        .eg_credit          (eg_credit[2*l +: 2]),
        .in_data            (in_data[64*l +: 64]),
        .in_slot            (in_slot[l]),
        .in_sof             (in_sof[l]),
        .in_eof             (in_eof[l]),
        .in_err             (in_err[l]),
        .in_half            (in_half[l]),
        .in_valid           (in_valid[l]),
        .in_ready           (in_ready[2*l +: 2]),
        .cfg_link_reset     (cfg_link_reset[l]),
        .cfg_replay_timeout (cfg_replay_timeout),
        .st_lock            (st_lock[l]),
        .st_ready           (st_ready[l]),
        .st_cw_corrected    (st_cw_corrected[l]),
        .st_cw_bad          (st_cw_bad[l]),
        .st_pkt_crc         (st_pkt_crc[l]),
        .st_nak             (st_nak[l]),
        .st_replay          (st_replay[l]),
        .st_frame_err       (st_frame_err[l])
      );
    end
  endgenerate

  // The top's own chains are stitched in layout
  assign scan_out[2*LANES+1:2*LANES] = 2'b00;

  // PORT MAP
  port_map #(.LANES(LANES)) u_port_map (
    .core_clk         (core_clk),
    .rst_n            (core_rst_copy[PORT_MAP]),
    .scan_en          (scan_en),
    .tp_eg_data       ({tp_eg3_data, tp_eg2_data, tp_eg1_data, tp_eg0_data}),
    .tp_eg_conn       ({tp_eg3_conn, tp_eg2_conn, tp_eg1_conn, tp_eg0_conn}),
    .tp_eg_sof        ({tp_eg3_sof, tp_eg2_sof, tp_eg1_sof, tp_eg0_sof}),
    .tp_eg_eof        ({tp_eg3_eof, tp_eg2_eof, tp_eg1_eof, tp_eg0_eof}),
    .tp_eg_half       ({tp_eg3_half, tp_eg2_half, tp_eg1_half, tp_eg0_half}),
    .tp_eg_valid      ({tp_eg3_valid, tp_eg2_valid, tp_eg1_valid, tp_eg0_valid}),
    .tp_eg_ready      ({tp_eg3_ready, tp_eg2_ready, tp_eg1_ready, tp_eg0_ready}),
    .tp_eg_credit     ({tp_eg3_credit, tp_eg2_credit, tp_eg1_credit, tp_eg0_credit}),
    .tp_in_data       ({tp_in3_data, tp_in2_data, tp_in1_data, tp_in0_data}),
    .tp_in_conn       ({tp_in3_conn, tp_in2_conn, tp_in1_conn, tp_in0_conn}),
    .tp_in_sof        ({tp_in3_sof, tp_in2_sof, tp_in1_sof, tp_in0_sof}),
    .tp_in_eof        ({tp_in3_eof, tp_in2_eof, tp_in1_eof, tp_in0_eof}),
    .tp_in_half       ({tp_in3_half, tp_in2_half, tp_in1_half, tp_in0_half}),
    .tp_in_err        ({tp_in3_err, tp_in2_err, tp_in1_err, tp_in0_err}),
    .tp_in_valid      ({tp_in3_valid, tp_in2_valid, tp_in1_valid, tp_in0_valid}),
    .tp_in_ready      ({tp_in3_ready, tp_in2_ready, tp_in1_ready, tp_in0_ready}),
    .eg_data          (eg_data),
    .eg_slot          (eg_slot),
    .eg_sof           (eg_sof),
    .eg_eof           (eg_eof),
    .eg_half          (eg_half),
    .eg_valid         (eg_valid),
    .eg_credit        (eg_credit),
    .in_data          (in_data),
    .in_slot          (in_slot),
    .in_sof           (in_sof),
    .in_eof           (in_eof),
    .in_err           (in_err),
    .in_half          (in_half),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .cfg_loaded       (cfg_loaded),
    .cfg_conn_enable  (cfg_conn_enable),
    .cfg_conn_channel (cfg_conn_channel),
    .cfg_conn_width   (cfg_conn_width),
    .conn_enable      (conn_enable),
    .conn_idle        (conn_idle),
    .conn_channel     (conn_channel),
    .conn_width       (conn_width)
  );

  // REGISTERS
  ahb_regs #(.LANES(LANES)) u_ahb_regs (
    .fab_clk            (fab_clk),
    .rst_n              (fab_rst_copy[0]),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_irq            (ahb_irq),
    .reg_conn_enable    (reg_conn_enable),
    .reg_conn_channel   (reg_conn_channel),
    .reg_conn_width     (reg_conn_width),
    .reg_link_reset     (reg_link_reset),
    .reg_replay_timeout (reg_replay_timeout),
    .stat_read_wait     (stat_read_wait),
    .stat_read_index    (stat_read_index),
    .stat_read_ready    (stat_read_ready),
    .stat_read_data     (stat_read_data),
    .stat_core_up       (stat_core_up),
    .stat_lane_down     (stat_lane_down)
  );

  cfg_cross #(.LANES(LANES)) u_cfg_cross (
    .fab_clk            (fab_clk),
    .fab_rst_n          (fab_rst_copy[1]),
    .reg_conn_enable    (reg_conn_enable),
    .reg_conn_channel   (reg_conn_channel),
    .reg_conn_width     (reg_conn_width),
    .reg_link_reset     (reg_link_reset),
    .reg_replay_timeout (reg_replay_timeout),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_copy[CFG_CORE]),
    .cfg_loaded         (cfg_loaded),
    .cfg_conn_enable    (cfg_conn_enable),
    .cfg_conn_channel   (cfg_conn_channel),
    .cfg_conn_width     (cfg_conn_width),
    .cfg_link_reset     (cfg_link_reset),
    .cfg_replay_timeout (cfg_replay_timeout)
  );

  stat_cross #(.LANES(LANES)) u_stat_cross (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_copy[STAT_CORE]),
    .count        (count),
    .st_lock      (st_lock),
    .st_ready     (st_ready),
    .conn_enable  (conn_enable),
    .conn_idle    (conn_idle),
    .conn_channel (conn_channel),
    .conn_width   (conn_width),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_copy[2]),
    .read_wait    (stat_read_wait),
    .read_index   (stat_read_index),
    .read_ready   (stat_read_ready),
    .read_data    (stat_read_data),
    .core_up      (stat_core_up),
    .lane_down    (stat_lane_down)
  );

  lane_counters #(.LANES(LANES)) u_lane_counters (
    .core_clk        (core_clk),
    .rst_n           (core_rst_copy[COUNTERS]),
    .st_cw_corrected (st_cw_corrected),
    .st_cw_bad       (st_cw_bad),
    .st_pkt_crc      (st_pkt_crc),
    .st_nak          (st_nak),
    .st_replay       (st_replay),
    .st_frame_err    (st_frame_err),
    .count           (count)
  );

endmodule
