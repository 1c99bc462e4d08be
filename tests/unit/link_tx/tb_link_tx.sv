// Transmit link testbench: the five transmit units against a far end over a lossy line, frame by frame.
module tb_link_tx;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DUT SIGNALS
  logic         rst_n;
  logic [63:0]  eg_data;
  logic         eg_slot;
  logic         eg_sof;
  logic         eg_eof;
  logic         eg_half;
  logic         eg_valid;
  logic [1:0]   eg_credit;
  logic         cfg_link_reset;
  logic [11:0]  cfg_replay_timeout;
  logic         rx_lock;
  logic [1:0]   far_ack_valid;
  logic [9:0]   far_ack;
  logic [1:0]   far_nak;
  logic [1:0]   far_credit_valid;
  logic [9:0]   far_credit;
  logic         far_init;
  logic         far_init_seen;
  logic         far_init_ready;
  logic         far_init_fresh;
  logic         far_data_ok;
  logic [9:0]   near_expected;
  logic [9:0]   near_credit;
  logic [1:0]   near_nak_req;
  logic         near_status_req;
  logic         link_ready;
  logic         send_ready;
  logic         link_flush;
  logic         st_ready;
  logic         st_nak;
  logic         st_replay;
  logic [127:0] txb_data;
  logic         txb_ctrl;
  logic         txb_valid;
  logic         txb_ready;

  // Wires between the units, named as in the lane
  logic         fill_en;
  logic         fill_slot;
  logic [6:0]   fill_addr;
  logic [63:0]  fill_data;
  logic         fill_done;
  logic [3:0]   fill_count;
  logic         fill_sof;
  logic         fill_eof;
  logic [1:0]   discard_credit;
  logic [9:0]   write_ptr;
  logic [9:0]   ack_ptr;
  logic [1:0]   txbuf_rd_en;
  logic [6:0]   txbuf_rd_addr;
  logic [63:0]  txbuf_rd_data;
  logic         desc_slot;
  logic [3:0]   desc_index;
  logic [3:0]   desc_count;
  logic         desc_sof;
  logic         desc_eof;
  logic         grant_valid;
  logic         grant_ctrl;
  logic         grant_slot;
  logic [4:0]   grant_seq;
  logic         pkt_ready;
  logic         ready_entry;
  logic         init_due;
  logic         status_due;
  logic [31:0]  ctrl_header;
  logic         ctrl_sent;
  logic         data_sent;

  lane_eg u_lane_eg (
    .core_clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .eg_data (eg_data), .eg_slot (eg_slot), .eg_sof (eg_sof), .eg_eof (eg_eof),
    .eg_half (eg_half), .eg_valid (eg_valid), .link_flush (link_flush),
    .fill_en (fill_en), .fill_slot (fill_slot), .fill_addr (fill_addr), .fill_data (fill_data),
    .fill_done (fill_done), .fill_count (fill_count), .fill_sof (fill_sof), .fill_eof (fill_eof),
    .discard_credit (discard_credit)
  );

  replay_buf u_replay_buf (
    .core_clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .fill_en (fill_en), .fill_slot (fill_slot), .fill_addr (fill_addr), .fill_data (fill_data),
    .fill_done (fill_done), .fill_count (fill_count), .fill_sof (fill_sof), .fill_eof (fill_eof),
    .discard_credit (discard_credit), .link_flush (link_flush), .ack_ptr (ack_ptr),
    .write_ptr (write_ptr), .txbuf_rd_en (txbuf_rd_en), .txbuf_rd_addr (txbuf_rd_addr),
    .txbuf_rd_data (txbuf_rd_data), .desc_slot (desc_slot), .desc_index (desc_index),
    .desc_count (desc_count), .desc_sof (desc_sof), .desc_eof (desc_eof), .eg_credit (eg_credit)
  );

  tx_sched u_tx_sched (
    .core_clk (clk), .rst_n (rst_n),
    .pkt_ready (pkt_ready), .grant_valid (grant_valid), .grant_ctrl (grant_ctrl),
    .grant_slot (grant_slot), .grant_seq (grant_seq), .link_ready (link_ready), .send_ready (send_ready),
    .link_flush (link_flush), .ready_entry (ready_entry), .init_due (init_due),
    .status_due (status_due), .cfg_replay_timeout (cfg_replay_timeout), .write_ptr (write_ptr),
    .ack_ptr (ack_ptr), .far_ack_valid (far_ack_valid), .far_ack (far_ack), .far_nak (far_nak),
    .far_credit_valid (far_credit_valid), .far_credit (far_credit), .st_replay (st_replay)
  );

  tx_pkt u_tx_pkt (
    .core_clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .grant_valid (grant_valid), .grant_ctrl (grant_ctrl), .grant_slot (grant_slot),
    .grant_seq (grant_seq), .pkt_ready (pkt_ready), .link_flush (link_flush),
    .desc_slot (desc_slot), .desc_index (desc_index), .desc_count (desc_count),
    .desc_sof (desc_sof), .desc_eof (desc_eof), .txbuf_rd_en (txbuf_rd_en),
    .txbuf_rd_addr (txbuf_rd_addr), .txbuf_rd_data (txbuf_rd_data),
    .near_expected (near_expected), .near_credit (near_credit), .ctrl_header (ctrl_header),
    .init_due (init_due), .status_due (status_due), .ctrl_sent (ctrl_sent), .data_sent (data_sent),
    .txb_data (txb_data), .txb_ctrl (txb_ctrl), .txb_valid (txb_valid), .txb_ready (txb_ready)
  );

  link_ctrl u_link_ctrl (
    .core_clk (clk), .rst_n (rst_n),
    .cfg_link_reset (cfg_link_reset), .rx_lock (rx_lock),
    .far_init (far_init), .far_init_seen (far_init_seen), .far_init_ready (far_init_ready),
    .far_init_fresh (far_init_fresh), .far_data_ok (far_data_ok), .far_ack_valid (far_ack_valid),
    .near_expected (near_expected), .near_credit (near_credit), .near_nak_req (near_nak_req),
    .near_status_req (near_status_req), .ctrl_sent (ctrl_sent), .data_sent (data_sent),
    .init_due (init_due), .status_due (status_due), .ctrl_header (ctrl_header),
    .ready_entry (ready_entry), .link_ready (link_ready), .send_ready (send_ready), .link_flush (link_flush),
    .st_ready (st_ready), .st_nak (st_nak)
  );

  // REFERENCE CRC, bit 31 of each dword first
  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [31:0] dword);
    logic [31:0] value;
    logic        feedback;
    value = crc;
    for (int i = 31; i >= 0; i--) begin
      feedback = value[31] ^ dword[i];
      value = {value[30:0], 1'b0};
      if (feedback) value = value ^ 32'h04C1_1DB7;
    end
    return value;
  endfunction

  function automatic int distance(logic [4:0] from, logic [4:0] to);
    return int'(5'(to - from));
  endfunction

  int cycle;
  int errors;
  int epoch;                            // flushes of either end so far

  // FRAME SOURCE AND CREDIT
  int lengths [] = '{7, 8, 9, 15, 16, 17, 33, 63, 64, 65, 127, 128, 129, 255, 256, 257, 262, 263};

  typedef struct {
    int          epoch;
    int          length;
    logic [31:0] dwords [$];
  } frame_t;

  frame_t      frames [2][$];            // made, in order, until delivered or lost
  logic [63:0] beat_data [2][$];
  logic [2:0]  beat_flags [2][$];
  int          beat_number [2];
  int          credits [2];
  int          frame_pick [2];
  int          frames_made;
  bit          source_on;

  task automatic make_frame(int slot);
    frame_t frame;
    int     length;
    length = (frame_pick[slot] < lengths.size()) ? lengths[frame_pick[slot]] : 7 + ($urandom % 257);
    frame_pick[slot]++;
    frame.epoch = epoch;
    frame.length = length;
    for (int i = 0; i < length; i++) frame.dwords.push_back($urandom);
    for (int b = 0; b < (length + 1) / 2; b++) begin
      logic last;
      logic half;
      last = b == (length + 1) / 2 - 1;
      half = last && (length % 2 == 1);
      beat_data[slot].push_back({half ? 32'd0 : frame.dwords[2*b+1], frame.dwords[2*b]});
      beat_flags[slot].push_back({b == 0, last, half});
    end
    frames[slot].push_back(frame);
    frames_made++;
  endtask

  // FAR END STATE
  int          far_ready;
  int          far_seen;
  int          far_zero;
  logic [4:0]  far_expected [2];
  logic [4:0]  far_freed [2];
  int          far_held [2];
  bit          far_nak_done [2];
  bit          far_status_owed;
  bit          far_answer;
  int          far_init_timer;
  int          far_status_timer;
  bit          first_after_reset;
  logic [31:0] far_frame [2][$];        // dwords of the frame being collected
  bit          far_in_frame [2];
  int          delivered;
  int          lost;
  int          drop_percent;
  int          bad_packets;
  int          naks;
  int          truncated;
  int          replays;
  int          flushed_at;

  // Messages from the far end to this end's receive side, after the line delay
  typedef struct packed {
    int          due;
    logic        init;
    logic        init_seen;
    logic        init_ready;
    logic        init_fresh;
    logic [4:0]  ack0;
    logic [4:0]  ack1;
    logic [4:0]  credit0;
    logic [4:0]  credit1;
    logic [1:0]  nak;
  } message_t;

  message_t messages [$];
  int       reply_delay;

  task automatic far_flush;
    for (int s = 0; s < 2; s++) begin
      far_expected[s] = 0;
      far_freed[s] = 0;
      far_held[s] = 0;
      far_nak_done[s] = 1'b0;
      far_frame[s].delete();
      far_in_frame[s] = 1'b0;
    end
    far_ready = 0;
    far_seen = 0;
    far_zero = 1;
    epoch++;
  endtask

  function automatic message_t far_totals(bit init);
    message_t m;
    m = '0;
    m.due = cycle + reply_delay;
    m.init = init;
    m.init_seen = far_ready || far_seen;
    m.init_ready = far_ready;
    m.init_fresh = far_zero;
    m.ack0 = far_expected[0];
    m.ack1 = far_expected[1];
    m.credit0 = far_freed[0];
    m.credit1 = far_freed[1];
    return m;
  endfunction

  // A frame completes at the far end: it must be the oldest made, or one
  // after frames lost to a flush.
  task automatic far_deliver(int slot);
    frame_t expect_frame;
    bit     found;
    found = 1'b0;
    while (frames[slot].size() != 0 && !found) begin
      expect_frame = frames[slot].pop_front();
      if (expect_frame.length == far_frame[slot].size()) begin
        found = 1'b1;
        for (int i = 0; i < expect_frame.length; i++)
          if (expect_frame.dwords[i] != far_frame[slot][i]) found = 1'b0;
      end
      if (!found) begin
        if (expect_frame.epoch == epoch) begin
          $error("slot %0d: frame of %0d dwords lost or changed without a flush", slot, expect_frame.length);
          errors++;
        end
        lost++;
      end
    end
    if (!found) begin
      $error("slot %0d: delivered frame of %0d dwords matches none made", slot, far_frame[slot].size());
      errors++;
    end
    delivered++;
    far_frame[slot].delete();
  endtask

  task automatic far_take_data(logic [31:0] dw [20]);
    logic        slot;
    logic [4:0]  seq;
    int          ahead;
    logic [31:0] crc;
    slot = dw[0][29];
    seq = dw[0][28:24];
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 17; i++) crc = crc_step(crc, dw[i]);
    if (dw[17] != ~crc || dw[0][7:0] != 8'd0) begin
      $error("DATA packet with a bad CRC or header %h", dw[0]);
      errors++;
      return;
    end
    if (far_ready == 0) return;
    ahead = distance(far_expected[slot], seq);
    if (ahead == 0 && far_held[slot] < 16) begin
      int count;
      count = dw[0][11:8];
      far_expected[slot]++;
      far_held[slot]++;
      far_nak_done[slot] = 1'b0;
      far_zero = 0;
      if (dw[0][13]) begin
        if (far_in_frame[slot]) begin
          $error("slot %0d: sof inside a frame", slot);
          errors++;
        end
        far_frame[slot].delete();
        far_in_frame[slot] = 1'b1;
      end
      if (far_in_frame[slot]) for (int i = 0; i <= count; i++) far_frame[slot].push_back(dw[1 + i]);
      if (dw[0][12] && far_in_frame[slot]) begin
        far_in_frame[slot] = 1'b0;
        far_deliver(slot);
      end
      far_status_owed = 1'b1;
    end else if (ahead == 0) begin
      $error("slot %0d: packet %0d overruns the far receive buffer", slot, seq);
      errors++;
    end else if (ahead < 16) begin
      if (!far_nak_done[slot]) begin
        message_t m;
        far_nak_done[slot] = 1'b1;
        m = far_totals(1'b0);
        m.nak[slot] = 1'b1;
        messages.push_back(m);
        naks++;
      end
    end else begin
      far_status_owed = 1'b1;
    end
  endtask

  task automatic far_take_control(logic [31:0] header, logic [31:0] crc_dword);
    if (crc_dword != ~crc_step(32'hFFFF_FFFF, header)) begin
      $error("control packet %h with a bad CRC", header);
      errors++;
      return;
    end
    if (header[31:30] == 2'b11) begin
      // INIT from this end: the far end follows the same rules
      bit fresh;
      bit seen;
      bit ready;
      seen = header[7];
      ready = header[6];
      fresh = header[5];
      if (fresh && far_zero == 0 && (far_ready == 0 || !seen)) far_flush();
      if (far_ready == 0) begin
        if (fresh == far_zero) begin
          far_seen = 1;
          if (seen) far_ready = 1;
        end else begin
          far_seen = 0;
        end
      end
      if (!ready) far_answer = 1'b1;
    end else if (header[31:30] != 2'b10) begin
      $error("control packet of type %b", header[31:30]);
      errors++;
    end
  endtask

  // LINE: blocks from tx_pkt, packets to the far end
  logic [31:0] packet_dw [20];
  int          packet_fill;
  bit          packet_bad;
  int          line_phase;
  int          line_mode;              // 0: 24G pattern, 1: codeword pairs
  int          idle_blocks;
  int          idle_waiting;
  int          busy_blocks;
  int          waiting_age;
  int          window_start;
  int          window_blocks;

  task automatic line_block(logic [127:0] data, logic ctrl);
    logic [31:0] d [4];
    for (int i = 0; i < 4; i++) d[i] = data[32*i +: 32];
    // Only this end's flush cuts a DATA packet short, and the control block
    // after it ends the packet.
    if (ctrl) begin
      if (packet_fill != 0) begin
        if (cycle - flushed_at > 20) begin
          $error("control block inside a DATA packet");
          errors++;
        end
        packet_fill = 0;
        truncated++;
      end
      if (d[0][31:30] == 2'b01) begin
        packet_bad = ($urandom % 100) < drop_percent;
        packet_fill = 0;
        for (int i = 0; i < 4; i++) packet_dw[i] = d[i];
        packet_fill = 4;
      end else if (d[0][31:30] != 2'b00) begin
        if (d[2] != 32'd0 || d[3] != 32'd0) begin
          $error("lone control packet without fill");
          errors++;
        end
        if (($urandom % 100) >= drop_percent) far_take_control(d[0], d[1]);
      end
      return;
    end
    if (packet_fill == 0) begin
      $error("data block outside a packet");
      errors++;
      return;
    end
    for (int i = 0; i < 4; i++) packet_dw[packet_fill + i] = d[i];
    packet_fill += 4;
    if (packet_fill == 20) begin
      packet_fill = 0;
      if (packet_bad) begin
        bad_packets++;
      end else begin
        far_take_data(packet_dw);
        if (packet_dw[18] != 32'd0) far_take_control(packet_dw[18], packet_dw[19]);
      end
    end
  endtask

  // CYCLE
  always @(posedge clk) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
      txb_ready <= 1'b0;
      far_ack_valid <= 2'b00;
      far_credit_valid <= 2'b00;
      far_nak <= 2'b00;
      far_init <= 1'b0;
    end else begin
      cycle++;
      if (cycle > 150000) $fatal(1, "tb_link_tx FAILED: no end after %0d cycles", cycle);
      if (link_flush) flushed_at = cycle;
      if (link_flush && txb_valid) begin
        $error("a block offered during a flush");
        errors++;
      end
      if (st_replay) replays++;

      for (int s = 0; s < 2; s++) begin
        if (eg_credit[s]) credits[s]++;
        if (credits[s] > 16) begin
          $error("slot %0d holds %0d credits", s, credits[s]);
          errors++;
        end
      end

      // PCS
      if (txb_ready) begin
        if (txb_valid) begin
          line_block(txb_data, txb_ctrl);
          busy_blocks++;
        end else begin
          // An idle block is a control block, so it too ends a packet cut
          // short by a flush. Anywhere else it would split a packet.
          idle_blocks++;
          if (waiting_age > 12 && link_ready) idle_waiting++;
          if (packet_fill != 0) begin
            if (cycle - flushed_at > 20) begin
              $error("idle block inside a DATA packet");
              errors++;
            end
            packet_fill = 0;
            truncated++;
          end
        end
      end
      if (line_mode == 1) begin
        line_phase += 10;
        txb_ready <= line_phase >= 188 || line_phase == 40 || line_phase == 41;
        if (line_phase >= 188) line_phase -= 188;
      end else begin
        line_phase += 20;
        txb_ready <= line_phase >= 188;
        if (line_phase >= 188) line_phase -= 188;
      end
      if (u_tx_sched.req != 2'b00 || u_tx_pkt.busy || grant_valid) waiting_age++;
      else waiting_age = 0;

      // FAR END: transport drain, INIT and STATUS
      for (int s = 0; s < 2; s++) begin
        if (far_held[s] > 0 && $urandom % 4 == 0) begin
          far_held[s]--;
          far_freed[s]++;
          far_status_owed = 1'b1;
        end
      end
      // A STATUS when owed, and at least every 200 cycles while ready
      far_init_timer++;
      far_status_timer++;
      if ((far_ready == 0 && far_init_timer >= 64) || far_answer) begin
        messages.push_back(far_totals(1'b1));
        far_init_timer = 0;
        far_answer = 1'b0;
      end else if (far_ready != 0 && ((far_status_owed && $urandom % 8 == 0) || far_status_timer >= 200)) begin
        messages.push_back(far_totals(1'b0));
        far_status_owed = 1'b0;
        far_status_timer = 0;
      end

      // THIS END'S RECEIVE SIDE, as rx_pkt reports the far end's packets
      far_init <= 1'b0;
      far_ack_valid <= 2'b00;
      far_credit_valid <= 2'b00;
      far_nak <= 2'b00;
      if (messages.size() != 0 && messages[0].due <= cycle) begin
        message_t m;
        m = messages.pop_front();
        if (rx_lock && ($urandom % 100) >= drop_percent) begin
          if (m.init) begin
            far_init <= 1'b1;
            far_init_seen <= m.init_seen;
            far_init_ready <= m.init_ready;
            far_init_fresh <= m.init_fresh;
          end
          if (link_ready && !(m.init && m.init_fresh)) begin
            far_ack_valid <= 2'b11;
            far_credit_valid <= 2'b11;
            far_ack <= {m.ack1, m.ack0};
            far_credit <= {m.credit1, m.credit0};
            far_nak <= m.nak;
          end
        end
      end

      // EGRESS
      eg_valid <= 1'b0;
      if ($urandom % 6 != 0 || first_after_reset) begin
        int first_try;
        first_after_reset = 1'b0;
        first_try = $urandom % 2;
        for (int k = 0; k < 2; k++) begin
          int s;
          s = (first_try + k) % 2;
          if (beat_data[s].size() == 0 && source_on) make_frame(s);
          if (beat_data[s].size() != 0) begin
            bit starts_slot;
            starts_slot = (beat_number[s] % 8) == 0;
            if (!starts_slot || credits[s] > 0) begin
              if (starts_slot) credits[s]--;
              eg_valid <= 1'b1;
              eg_slot <= s[0];
              eg_data <= beat_data[s].pop_front();
              {eg_sof, eg_eof, eg_half} <= beat_flags[s][0];
              beat_number[s] = beat_flags[s][0][1] ? 0 : beat_number[s] + 1;
              void'(beat_flags[s].pop_front());
              break;
            end
          end
        end
      end

      // This end's own receive totals move now and then.
      if ($urandom % 300 == 0) near_credit <= near_credit + 10'd1;
    end
  end

  // RUN
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_ready(int limit);
    int guard;
    guard = 0;
    while (!(link_ready && far_ready != 0) && guard < limit) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= limit) begin
      $error("no READY at both ends within %0d cycles", limit);
      errors++;
    end
  endtask

  int payload_blocks;

  initial begin
    rst_n = 1'b0;
    cfg_link_reset = 1'b0;
    cfg_replay_timeout = 12'd600;
    rx_lock = 1'b1;
    far_data_ok = 1'b0;
    near_expected = 10'd0;
    near_credit = 10'd0;
    near_nak_req = 2'b00;
    near_status_req = 1'b0;
    drop_percent = 0;
    flushed_at = -1000;
    reply_delay = 60;
    line_mode = 0;
    source_on = 1'b0;
    credits[0] = 16;
    credits[1] = 16;
    far_flush();
    epoch = 0;
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;

    // INIT handshake from reset at both ends
    wait_ready(1000);
    $display("READY at cycle %0d", cycle);
    source_on = 1'b1;

    // Sustained traffic at the 24G rate: the line never idles while a packet waits
    wait_cycles(3000);
    window_start = cycle;
    payload_blocks = busy_blocks;
    wait_cycles(3760);
    $display("FIGURE link_tx_blocks_per_188 %0.3f", 188.0 * (busy_blocks - payload_blocks) / (cycle - window_start));
    line_mode = 1;
    wait_cycles(3000);
    line_mode = 0;

    // Lossy line in both directions: NAKs and timer replays
    drop_percent = 4;
    wait_cycles(15000);
    drop_percent = 0;
    wait_cycles(2000);

    // Loss of lock at this end's receiver, then relock
    @(negedge clk);
    rx_lock = 1'b0;
    wait_cycles(300);
    @(negedge clk);
    rx_lock = 1'b1;
    wait_ready(2000);
    wait_cycles(3000);

    // Link reset at this end in mid-traffic: both ends flush and start again
    @(negedge clk);
    cfg_link_reset = 1'b1;
    epoch++;
    wait_cycles(50);
    @(negedge clk);
    cfg_link_reset = 1'b0;
    wait_ready(3000);
    wait_cycles(5000);

    // Core reset of this end alone in mid-traffic. The transport drops its
    // credits and open frames, and offers a new frame in the first cycle
    // after the reset.
    @(negedge clk);
    rst_n = 1'b0;
    epoch++;
    for (int s = 0; s < 2; s++) begin
      beat_data[s].delete();
      beat_flags[s].delete();
      beat_number[s] = 0;
      credits[s] = 16;
    end
    packet_fill = 0;
    messages.delete();
    wait_cycles(5);
    first_after_reset = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready(3000);
    wait_cycles(5000);

    // Drain
    source_on = 1'b0;
    wait (beat_data[0].size() == 0 && beat_data[1].size() == 0);
    wait_cycles(4000);
    for (int s = 0; s < 2; s++) begin
      if (frames[s].size() != 0) begin
        $error("slot %0d: %0d frames never delivered", s, frames[s].size());
        errors++;
      end
      if (credits[s] != 16) begin
        $error("slot %0d: %0d credits home, expected 16", s, credits[s]);
        errors++;
      end
    end
    if (delivered < 60 || naks < 3 || bad_packets < 5 || replays < 5 || idle_waiting != 0) begin
      $error("%0d frames delivered, %0d NAKs, %0d bad packets, %0d idle blocks while a packet waited",
             delivered, naks, bad_packets, idle_waiting);
      errors++;
    end
    $display("tb_link_tx: %0d frames made, %0d delivered, %0d lost to a flush, %0d dropped packets, %0d cut short, %0d NAKs, %0d replays, %0d errors",
             frames_made, delivered, lost, bad_packets, truncated, naks, replays, errors);
    if (errors != 0) $fatal(1, "tb_link_tx FAILED");
    $display("tb_link_tx PASSED");
    $finish;
  end

endmodule
