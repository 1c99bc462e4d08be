// Lane partition: PCS, packet layer and link control of one SAS lane with two slots.
module sas_lane (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out,

  output wire [39:0]  sd_tx_data,
  input  wire         sd_tx_strobe,
  input  wire [39:0]  sd_rx_data,
  input  wire         sd_rx_strobe,

  input  wire [63:0]  eg_data,
  input  wire         eg_slot,
  input  wire         eg_sof,
  input  wire         eg_eof,
  input  wire         eg_half,
  input  wire         eg_valid,
  output wire [1:0]   eg_credit,

  output wire [63:0]  in_data,
  output wire         in_slot,
  output wire         in_sof,
  output wire         in_eof,
  output wire         in_err,
  output wire         in_half,
  output wire         in_valid,
  input  wire [1:0]   in_ready,

  input  wire         cfg_link_reset,
  input  wire [11:0]  cfg_replay_timeout,

  output wire         st_lock,
  output wire         st_ready,
  output wire         st_cw_corrected,
  output wire         st_cw_bad,
  output wire         st_pkt_crc,
  output wire         st_nak,
  output wire         st_replay,
  output wire         st_frame_err
);

  // Scan chains are stitched in layout
  assign scan_out = 2'b00;

  // LINK CONTROL
  wire        link_ready;
  wire        link_flush;
  wire        ready_entry;
  wire        init_due;
  wire        status_due;
  wire [31:0] ctrl_header;
  wire        ctrl_sent;
  wire        data_sent;

  wire [1:0]  far_ack_valid;
  wire [9:0]  far_ack;
  wire [1:0]  far_credit_valid;
  wire [9:0]  far_credit;
  wire [1:0]  far_nak;
  wire        far_init;
  wire        far_init_seen;
  wire        far_init_ready;
  wire        far_init_fresh;
  wire        far_data_ok;
  wire        send_ready;
  wire        link_at_zero;
  wire [9:0]  near_expected;
  wire [1:0]  near_nak_req;
  wire        near_status_req;
  wire [9:0]  near_credit;

  link_ctrl u_link_ctrl (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .cfg_link_reset  (cfg_link_reset),
    .rx_lock         (st_lock),
    .far_init        (far_init),
    .far_init_seen   (far_init_seen),
    .far_init_ready  (far_init_ready),
    .far_init_fresh  (far_init_fresh),
    .far_data_ok     (far_data_ok),
    .far_ack_valid   (far_ack_valid),
    .near_expected   (near_expected),
    .near_credit     (near_credit),
    .near_nak_req    (near_nak_req),
    .near_status_req (near_status_req),
    .ctrl_sent       (ctrl_sent),
    .data_sent       (data_sent),
    .init_due        (init_due),
    .status_due      (status_due),
    .ctrl_header     (ctrl_header),
    .ready_entry     (ready_entry),
    .link_ready      (link_ready),
    .send_ready      (send_ready),
    .link_flush      (link_flush),
    .link_at_zero    (link_at_zero),
    .st_ready        (st_ready),
    .st_nak          (st_nak)
  );

  // TRANSMIT PATH
  wire         fill_en;
  wire         fill_slot;
  wire [6:0]   fill_addr;
  wire [63:0]  fill_data;
  wire         fill_done;
  wire [3:0]   fill_count;
  wire         fill_sof;
  wire         fill_eof;
  wire [1:0]   discard_credit;
  wire [9:0]   ack_ptr;
  wire [9:0]   write_ptr;
  wire [1:0]   txbuf_rd_en;
  wire [6:0]   txbuf_rd_addr;
  wire [63:0]  txbuf_rd_data;
  wire         desc_slot;
  wire [3:0]   desc_index;
  wire [3:0]   desc_count;
  wire         desc_sof;
  wire         desc_eof;
  wire         pkt_ready;
  wire         grant_valid;
  wire         grant_ctrl;
  wire         grant_slot;
  wire [4:0]   grant_seq;
  wire [127:0] txb_data;
  wire         txb_ctrl;
  wire         txb_valid;
  wire         txb_ready;

  lane_eg u_lane_eg (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .eg_data        (eg_data),
    .eg_slot        (eg_slot),
    .eg_sof         (eg_sof),
    .eg_eof         (eg_eof),
    .eg_half        (eg_half),
    .eg_valid       (eg_valid),
    .link_flush     (link_flush),
    .fill_en        (fill_en),
    .fill_slot      (fill_slot),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .fill_done      (fill_done),
    .fill_count     (fill_count),
    .fill_sof       (fill_sof),
    .fill_eof       (fill_eof),
    .discard_credit (discard_credit)
  );

  replay_buf u_replay_buf (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .fill_en        (fill_en),
    .fill_slot      (fill_slot),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .fill_done      (fill_done),
    .fill_count     (fill_count),
    .fill_sof       (fill_sof),
    .fill_eof       (fill_eof),
    .discard_credit (discard_credit),
    .link_flush     (link_flush),
    .ack_ptr        (ack_ptr),
    .write_ptr      (write_ptr),
    .txbuf_rd_en    (txbuf_rd_en),
    .txbuf_rd_addr  (txbuf_rd_addr),
    .txbuf_rd_data  (txbuf_rd_data),
    .desc_slot      (desc_slot),
    .desc_index     (desc_index),
    .desc_count     (desc_count),
    .desc_sof       (desc_sof),
    .desc_eof       (desc_eof),
    .eg_credit      (eg_credit)
  );

  tx_sched u_tx_sched (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .pkt_ready          (pkt_ready),
    .grant_valid        (grant_valid),
    .grant_ctrl         (grant_ctrl),
    .grant_slot         (grant_slot),
    .grant_seq          (grant_seq),
    .link_ready         (link_ready),
    .send_ready         (send_ready),
    .link_flush         (link_flush),
    .ready_entry        (ready_entry),
    .init_due           (init_due),
    .status_due         (status_due),
    .cfg_replay_timeout (cfg_replay_timeout),
    .write_ptr          (write_ptr),
    .ack_ptr            (ack_ptr),
    .far_ack_valid      (far_ack_valid),
    .far_ack            (far_ack),
    .far_nak            (far_nak),
    .far_credit_valid   (far_credit_valid),
    .far_credit         (far_credit),
    .st_replay          (st_replay)
  );

  tx_pkt u_tx_pkt (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .grant_valid   (grant_valid),
    .grant_ctrl    (grant_ctrl),
    .grant_slot    (grant_slot),
    .grant_seq     (grant_seq),
    .pkt_ready     (pkt_ready),
    .link_flush    (link_flush),
    .desc_slot     (desc_slot),
    .desc_index    (desc_index),
    .desc_count    (desc_count),
    .desc_sof      (desc_sof),
    .desc_eof      (desc_eof),
    .txbuf_rd_en   (txbuf_rd_en),
    .txbuf_rd_addr (txbuf_rd_addr),
    .txbuf_rd_data (txbuf_rd_data),
    .near_expected (near_expected),
    .near_credit   (near_credit),
    .ctrl_header   (ctrl_header),
    .init_due      (init_due),
    .status_due    (status_due),
    .ctrl_sent     (ctrl_sent),
    .data_sent     (data_sent),
    .txb_data      (txb_data),
    .txb_ctrl      (txb_ctrl),
    .txb_valid     (txb_valid),
    .txb_ready     (txb_ready)
  );

  pcs_tx u_pcs_tx (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .txb_data     (txb_data),
    .txb_ctrl     (txb_ctrl),
    .txb_valid    (txb_valid),
    .txb_ready    (txb_ready),
    .sd_tx_strobe (sd_tx_strobe),
    .sd_tx_data   (sd_tx_data)
  );

  // RECEIVE PATH
  wire [127:0] rxb_data;
  wire         rxb_ctrl;
  wire         rxb_bad;
  wire         rxb_valid;
  wire [1:0]   buf_wr_en;
  wire [6:0]   buf_wr_addr;
  wire [63:0]  buf_wr_data;
  wire         buf_start;
  wire [1:0]   buf_commit;
  wire         buf_slot;
  wire [3:0]   buf_count;
  wire         buf_sof;
  wire         buf_eof;

  pcs_rx u_pcs_rx (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lock_restart    (cfg_link_reset),
    .sd_rx_data      (sd_rx_data),
    .sd_rx_strobe    (sd_rx_strobe),
    .rxb_data        (rxb_data),
    .rxb_ctrl        (rxb_ctrl),
    .rxb_bad         (rxb_bad),
    .rxb_valid       (rxb_valid),
    .rx_lock         (st_lock),
    .st_cw_corrected (st_cw_corrected),
    .st_cw_bad       (st_cw_bad)
  );

  rx_pkt u_rx_pkt (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .rxb_data         (rxb_data),
    .rxb_ctrl         (rxb_ctrl),
    .rxb_bad          (rxb_bad),
    .rxb_valid        (rxb_valid),
    .link_ready       (link_ready),
    .link_at_zero     (link_at_zero),
    .link_flush       (link_flush),
    .near_credit      (near_credit),
    .far_ack_valid    (far_ack_valid),
    .far_ack          (far_ack),
    .far_credit_valid (far_credit_valid),
    .far_credit       (far_credit),
    .far_nak          (far_nak),
    .far_init         (far_init),
    .far_init_seen    (far_init_seen),
    .far_init_ready   (far_init_ready),
    .far_init_fresh   (far_init_fresh),
    .far_data_ok      (far_data_ok),
    .near_expected    (near_expected),
    .near_nak_req     (near_nak_req),
    .near_status_req  (near_status_req),
    .buf_wr_en        (buf_wr_en),
    .buf_wr_addr      (buf_wr_addr),
    .buf_wr_data      (buf_wr_data),
    .buf_start        (buf_start),
    .buf_commit       (buf_commit),
    .buf_slot         (buf_slot),
    .buf_count        (buf_count),
    .buf_sof          (buf_sof),
    .buf_eof          (buf_eof),
    .st_pkt_crc       (st_pkt_crc)
  );

  reasm_buf u_reasm_buf (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .link_flush    (link_flush),
    .buf_wr_en     (buf_wr_en),
    .buf_wr_addr   (buf_wr_addr),
    .buf_wr_data   (buf_wr_data),
    .buf_start     (buf_start),
    .buf_commit    (buf_commit),
    .buf_slot      (buf_slot),
    .buf_count     (buf_count),
    .buf_sof       (buf_sof),
    .buf_eof       (buf_eof),
    .near_expected (near_expected),
    .in_data       (in_data),
    .in_slot       (in_slot),
    .in_sof        (in_sof),
    .in_eof        (in_eof),
    .in_err        (in_err),
    .in_half       (in_half),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .near_credit   (near_credit),
    .st_frame_err  (st_frame_err)
  );

endmodule
