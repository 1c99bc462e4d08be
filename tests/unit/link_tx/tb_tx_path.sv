// Transmit path testbench: egress frames through lane_eg, replay_buf and tx_pkt, checked block by block.
module tb_tx_path;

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
  logic         link_flush;
  logic [1:0]   eg_credit;

  logic         fill_en;
  logic         fill_slot;
  logic [6:0]   fill_addr;
  logic [63:0]  fill_data;
  logic         fill_done;
  logic [3:0]   fill_count;
  logic         fill_sof;
  logic         fill_eof;
  logic [1:0]   discard_credit;
  logic [9:0]   ack_ptr;
  logic [9:0]   write_ptr;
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
  logic [9:0]   near_expected;
  logic [9:0]   near_credit;
  logic [31:0]  ctrl_header;
  logic         init_due;
  logic         status_due;
  logic         ctrl_sent;
  logic         data_sent;
  logic [127:0] txb_data;
  logic         txb_ctrl;
  logic         txb_valid;
  logic         txb_ready;

  lane_eg u_lane_eg (
    .core_clk       (clk),
    .rst_n          (rst_n), .scan_en (1'b0),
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
    .core_clk       (clk),
    .rst_n          (rst_n), .scan_en (1'b0),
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

  tx_pkt u_tx_pkt (
    .core_clk       (clk),
    .rst_n          (rst_n), .scan_en (1'b0),
    .grant_valid    (grant_valid),
    .grant_ctrl     (grant_ctrl),
    .grant_slot     (grant_slot),
    .grant_seq      (grant_seq),
    .pkt_ready      (pkt_ready),
    .link_flush     (link_flush),
    .desc_slot      (desc_slot),
    .desc_index     (desc_index),
    .desc_count     (desc_count),
    .desc_sof       (desc_sof),
    .desc_eof       (desc_eof),
    .txbuf_rd_en    (txbuf_rd_en),
    .txbuf_rd_addr  (txbuf_rd_addr),
    .txbuf_rd_data  (txbuf_rd_data),
    .near_expected  (near_expected),
    .near_credit    (near_credit),
    .ctrl_header    (ctrl_header),
    .init_due       (init_due),
    .status_due     (status_due),
    .ctrl_sent      (ctrl_sent),
    .data_sent      (data_sent),
    .txb_data       (txb_data),
    .txb_ctrl       (txb_ctrl),
    .txb_valid      (txb_valid),
    .txb_ready      (txb_ready)
  );

  // REFERENCE CRC
  // CRC-32 0x04C11DB7, bit 31 of each dword first, before the final inversion.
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

  // EXPECTED PACKETS
  typedef struct packed {
    logic [3:0]   count;
    logic         sof;
    logic         eof;
    logic [511:0] payload;              // dword i in [32i+31:32i]
  } packet_t;

  packet_t made [2][64];                // by packet number modulo 64
  int      made_total [2];              // packets generated so far
  int      base [2];                    // packet number of sequence 0 since the last flush

  typedef struct packed {
    logic         ctrl;
    logic         slot;
    logic [4:0]   seq;
    logic [31:0]  number;
    logic [4:0]   ack;
    logic [4:0]   credit;
    logic         has_status;
    logic [31:0]  status;
    packet_t      packet;
  } grant_t;

  grant_t granted [$];

  // FRAME SOURCE
  int lengths [] = '{7, 8, 9, 15, 16, 17, 18, 31, 32, 33, 47, 63, 64, 65, 100, 127, 128,
                     129, 130, 191, 200, 255, 256, 257, 258, 261, 262, 263};

  logic [63:0] beat_data [2][$];
  logic [2:0]  beat_flags [2][$];       // {sof, eof, half}
  int          beat_number [2];         // beat within its frame
  int          credits [2];
  int          frames_made [2];
  int          frame_pick [2];
  bit          hold_sof;
  bit          stop_frames;

  task automatic make_frame(int slot);
    int          length;
    logic [31:0] dwords [$];
    packet_t     packet;
    int          packets;
    if (frame_pick[slot] < lengths.size()) length = lengths[frame_pick[slot]];
    else length = 7 + ($urandom % 257);
    frame_pick[slot]++;
    for (int i = 0; i < length; i++) dwords.push_back($urandom);
    packets = (length + 15) / 16;
    for (int p = 0; p < packets; p++) begin
      packet = '0;
      packet.count = (p == packets - 1) ? 4'(length - 16 * p - 1) : 4'd15;
      packet.sof = p == 0;
      packet.eof = p == packets - 1;
      for (int i = 0; i <= int'(packet.count); i++) packet.payload[32*i +: 32] = dwords[16*p + i];
      made[slot][made_total[slot] % 64] = packet;
      made_total[slot]++;
    end
    for (int b = 0; b < (length + 1) / 2; b++) begin
      logic last;
      logic half;
      last = b == (length + 1) / 2 - 1;
      half = last && (length % 2 == 1);
      // The unused dword of a half beat carries junk, which must not reach the line.
      beat_data[slot].push_back({half ? 32'($urandom) : dwords[2*b+1], dwords[2*b]});
      beat_flags[slot].push_back({b == 0, last, half});
    end
    frames_made[slot]++;
  endtask

  // SCHEDULER AND FAR END MODEL
  int  send_number [2];
  int  new_number [2];
  int  ack_number [2];
  int  checked_number [2];              // next packet number whose blocks arrived
  int  rr;
  bit  sched_on;
  int  cycle;
  int  errors;
  int  data_packets;
  int  ctrl_packets;
  int  status_carried;
  int  idle_blocks;
  int  blocks;
  int  waiting_age;
  int  replays;
  int  purged;

  function automatic int in_flight_oldest(int slot);
    int oldest;
    oldest = 1 << 30;
    foreach (granted[i]) begin
      if (!granted[i].ctrl && granted[i].slot == slot && int'(granted[i].number) < oldest)
        oldest = granted[i].number;
    end
    return oldest;
  endfunction

  function automatic bit packet_waiting(int slot);
    return ((write_ptr[5*slot +: 5] - 5'(new_number[slot] - base[slot])) != 5'd0)
           || (send_number[slot] != new_number[slot]);
  endfunction

  // BLOCK CHECKER
  logic [31:0] rx_dwords [$];
  int          rx_block;

  task automatic check_block(logic [127:0] data, logic ctrl);
    grant_t      g;
    logic [31:0] expect_header;
    logic [31:0] crc;
    blocks++;
    if (granted.size() == 0) begin
      $error("block %h with nothing granted", data);
      errors++;
      return;
    end
    g = granted[0];
    if (g.ctrl) begin
      if (!ctrl || data[31:0] != g.status || data[63:32] != ~crc_step(32'hFFFF_FFFF, g.status)
          || data[127:64] != 64'd0) begin
        $error("control block %h, expected header %h", data, g.status);
        errors++;
      end
      ctrl_packets++;
      void'(granted.pop_front());
      return;
    end
    if (ctrl != (rx_block == 0)) begin
      $error("block %0d of a DATA packet has ctrl %b", rx_block, ctrl);
      errors++;
    end
    for (int i = 0; i < 4; i++) rx_dwords.push_back(data[32*i +: 32]);
    rx_block++;
    if (rx_block < 5) return;
    expect_header = {2'b01, g.slot, g.seq, g.ack, g.credit, g.packet.sof, g.packet.eof,
                     g.packet.count, 8'h00};
    if (rx_dwords[0] != expect_header) begin
      $error("slot %0d seq %0d: header %h, expected %h", g.slot, g.seq, rx_dwords[0], expect_header);
      errors++;
    end
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 17; i++) crc = crc_step(crc, rx_dwords[i]);
    for (int i = 0; i < 16; i++) begin
      if (rx_dwords[1 + i] != g.packet.payload[32*i +: 32]) begin
        $error("slot %0d seq %0d: dword %0d is %h, expected %h", g.slot, g.seq, i,
               rx_dwords[1 + i], g.packet.payload[32*i +: 32]);
        errors++;
      end
    end
    if (rx_dwords[17] != ~crc) begin
      $error("slot %0d seq %0d: CRC %h, expected %h", g.slot, g.seq, rx_dwords[17], ~crc);
      errors++;
    end
    if (g.has_status) begin
      status_carried++;
      if (rx_dwords[18] != g.status || rx_dwords[19] != ~crc_step(32'hFFFF_FFFF, g.status)) begin
        $error("slot %0d seq %0d: spare dwords %h %h, expected STATUS %h", g.slot, g.seq,
               rx_dwords[18], rx_dwords[19], g.status);
        errors++;
      end
    end else if (rx_dwords[18] != 32'd0 || rx_dwords[19] != 32'd0) begin
      $error("slot %0d seq %0d: spare dwords %h %h, expected fill", g.slot, g.seq,
             rx_dwords[18], rx_dwords[19]);
      errors++;
    end
    if (int'(g.number) + 1 > checked_number[g.slot]) checked_number[g.slot] = g.number + 1;
    data_packets++;
    rx_dwords.delete();
    rx_block = 0;
    void'(granted.pop_front());
  endtask

  // STIMULUS AND CHECKS, ONE CYCLE AT A TIME
  int  line_phase;
  int  line_mode;                       // 0: 24G pattern, 1: pairs, 2: random gaps, 3: every third cycle
  int  line_gap;
  int  ack_delay [2];
  bit  granted_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      eg_valid    <= 1'b0;
      grant_valid <= 1'b0;
      txb_ready   <= 1'b0;
      ack_ptr     <= 10'd0;
      granted_last = 1'b0;
    end else begin
      cycle++;
      if (cycle > 60000) $fatal(1, "tb_tx_path FAILED: no end after %0d cycles", cycle);

      // Credits come back one pulse per slot and cycle.
      for (int s = 0; s < 2; s++) begin
        if (eg_credit[s]) credits[s]++;
        if (credits[s] > 16) begin
          $error("slot %0d holds %0d credits", s, credits[s]);
          errors++;
        end
      end

      // Line side: a block every 9.4 cycles, or random gaps of two or more.
      if (txb_ready) begin
        if (txb_valid) check_block(txb_data, txb_ctrl);
        else if (line_mode != 2 && waiting_age > 12 && !link_flush) begin
          $error("idle block at cycle %0d while a packet waits", cycle);
          idle_blocks++;
        end
      end
      if (line_mode == 2) begin
        line_gap--;
        txb_ready <= line_gap <= 0;
        if (line_gap <= 0) line_gap = 2 + ($urandom % 10);
      end else if (line_mode == 3) begin
        // The PCS's fastest rate, a block every third cycle
        line_gap = (line_gap >= 2) ? 0 : line_gap + 1;
        txb_ready <= line_gap == 0;
      end else if (line_mode == 1) begin
        // Blocks in pairs two cycles apart, as for the two blocks of a codeword.
        line_phase += 10;
        txb_ready <= line_phase >= 188 || line_gap == 2;
        line_gap = (line_phase >= 188) ? 1 : line_gap + 1;
        if (line_phase >= 188) line_phase -= 188;
      end else begin
        line_phase += 20;
        txb_ready <= line_phase >= 188;
        if (line_phase >= 188) line_phase -= 188;
      end

      if (sched_on && (packet_waiting(0) || packet_waiting(1) || granted.size() != 0)) waiting_age++;
      else waiting_age = 0;

      // Record what tx_pkt takes with the grant it sees now.
      if (grant_valid) begin
        grant_t g;
        g = '0;
        g.ctrl = grant_ctrl;
        g.slot = grant_slot;
        g.seq = grant_seq;
        if (!grant_ctrl) begin
          g.number = send_number[grant_slot];
          g.packet = made[grant_slot][send_number[grant_slot] % 64];
          g.ack = near_expected[5*grant_slot +: 5];
          g.credit = near_credit[5*grant_slot +: 5];
          if (send_number[grant_slot] == new_number[grant_slot]) new_number[grant_slot]++;
          send_number[grant_slot]++;
          granted.push_back(g);
          if (!data_sent) begin
            $error("no data_sent for a DATA grant");
            errors++;
          end
        end else if (ctrl_sent) begin
          g.status = ctrl_header;
          granted.push_back(g);
        end
      end else if (ctrl_sent) begin
        if (granted.size() == 0 || granted[$].ctrl) begin
          $error("ctrl_sent outside a control grant or a DATA packet");
          errors++;
        end else begin
          granted[$].has_status = 1'b1;
          granted[$].status = ctrl_header;
        end
      end
      if (ctrl_sent) begin
        init_due <= 1'b0;
        status_due <= 1'b0;
      end else if ($urandom % 40 == 0) begin
        init_due <= ($urandom % 4) == 0;
        status_due <= 1'b1;
      end
      ctrl_header <= {(init_due ? 2'b11 : 2'b10), 30'($urandom)};
      if ($urandom % 50 == 0) begin
        near_expected <= 10'($urandom);
        near_credit <= 10'($urandom);
      end

      // Acknowledge checked packets after a delay, never past one still being read.
      for (int s = 0; s < 2; s++) begin
        if (ack_number[s] < checked_number[s]) begin
          ack_delay[s]++;
          if (ack_delay[s] > 40 + ($urandom % 40)) begin
            int target;
            target = checked_number[s];
            if (in_flight_oldest(s) < target) target = in_flight_oldest(s);
            if (target > ack_number[s]) ack_number[s] = target;
            ack_delay[s] = 0;
          end
        end
        // Go back to the oldest unacknowledged packet now and then.
        if (sched_on && send_number[s] > ack_number[s] && $urandom % 300 == 0) begin
          send_number[s] = ack_number[s];
          replays++;
        end
        if (send_number[s] < ack_number[s]) send_number[s] = ack_number[s];
      end
      ack_ptr <= {5'(ack_number[1] - base[1]), 5'(ack_number[0] - base[0])};

      // Grant at a packet boundary, as tx_sched would.
      grant_valid <= 1'b0;
      if (sched_on && pkt_ready && !granted_last && (line_mode != 2 || $urandom % 4 != 0)) begin
        bit picked;
        picked = 1'b0;
        for (int k = 0; k < 3 && !picked; k++) begin
          int who;
          who = (rr + k) % 3;
          if (who == 2) begin
            if ((init_due || status_due) && $urandom % 3 == 0) begin
              grant_valid <= 1'b1;
              grant_ctrl <= 1'b1;
              picked = 1'b1;
            end
          end else if (send_number[who] != new_number[who]
                       || (write_ptr[5*who +: 5] != 5'(new_number[who] - base[who]))) begin
            grant_valid <= 1'b1;
            grant_ctrl <= 1'b0;
            grant_slot <= who[0];
            grant_seq <= 5'(send_number[who] - base[who]);
            picked = 1'b1;
          end
          if (picked) rr = (who + 1) % 3;
        end
        granted_last = picked;
      end else begin
        granted_last = 1'b0;
      end

      // Egress beats against credit.
      eg_valid <= 1'b0;
      if ($urandom % 8 != 0) begin
        int first_try;
        first_try = $urandom % 2;
        for (int k = 0; k < 2; k++) begin
          int s;
          s = (first_try + k) % 2;
          if (beat_data[s].size() == 0 && !stop_frames && !hold_sof) make_frame(s);
          if (beat_data[s].size() != 0 && !(hold_sof && beat_flags[s][0][2])) begin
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
    end
  end

  // Descriptor of each closed slot against the bench's packet list.
  int filled [2];

  always @(posedge clk) begin
    if (rst_n && fill_done && !link_flush) begin
      packet_t expect_packet;
      expect_packet = made[fill_slot][filled[fill_slot] % 64];
      if (fill_count != expect_packet.count || fill_sof != expect_packet.sof
          || fill_eof != expect_packet.eof) begin
        $error("slot %0d packet %0d: descriptor %0d %b %b, expected %0d %b %b", fill_slot,
               filled[fill_slot], fill_count, fill_sof, fill_eof, expect_packet.count,
               expect_packet.sof, expect_packet.eof);
        errors++;
      end
      filled[fill_slot]++;
    end
  end

  // RUN
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic drain_grants;
    int guard;
    sched_on = 1'b0;
    guard = 0;
    while ((granted.size() != 0 || !pkt_ready || grant_valid) && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
  endtask

  task automatic flush_link(int length, bit mid_packet);
    hold_sof = 1'b1;
    if (mid_packet) begin
      // Flush while a DATA packet is being read: it and every queued block
      // are purged, and the line carries nothing more of them.
      wait (u_tx_pkt.busy && u_tx_pkt.word == 3'd3);
      sched_on = 1'b0;
      @(negedge clk);
      if (granted.size() == 0 || granted[$].ctrl) begin
        $error("no DATA packet in progress at the flush");
        errors++;
      end
      granted.delete();
      rx_dwords.delete();
      rx_block = 0;
      purged++;
    end else begin
      drain_grants();
      wait_cycles(3);
      @(negedge clk);
    end
    link_flush = 1'b1;
    for (int s = 0; s < 2; s++) begin
      // Every packet made so far is gone. A frame not yet started is dropped
      // here, and the rest of an open one goes in and is discarded.
      if (beat_data[s].size() != 0 && beat_flags[s][0][2]) begin
        beat_data[s].delete();
        beat_flags[s].delete();
      end
      base[s] = made_total[s];
      filled[s] = base[s];
      send_number[s] = base[s];
      new_number[s] = base[s];
      ack_number[s] = base[s];
      checked_number[s] = base[s];
    end
    wait_cycles(length);
    @(negedge clk);
    link_flush = 1'b0;
    wait_cycles(4);
    hold_sof = 1'b0;
    sched_on = 1'b1;
  endtask

  int saved_blocks;
  int saved_packets;
  int window;

  initial begin
    rst_n = 1'b0;
    link_flush = 1'b0;
    sched_on = 1'b0;
    hold_sof = 1'b0;
    stop_frames = 1'b0;
    line_mode = 0;
    init_due = 1'b0;
    status_due = 1'b0;
    near_expected = 10'd0;
    near_credit = 10'd0;
    ctrl_header = 32'd0;
    grant_ctrl = 1'b0;
    grant_slot = 1'b0;
    grant_seq = 5'd0;
    for (int s = 0; s < 2; s++) begin
      credits[s] = 16;
      made_total[s] = 0;
      base[s] = 0;
      frame_pick[s] = 0;
    end
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    sched_on = 1'b1;

    // Sustained traffic on both slots at the line rate, with the idle check armed.
    wait_cycles(6000);
    window = cycle;
    saved_blocks = blocks;
    wait_cycles(3760);
    $display("FIGURE tx_path_blocks_per_188 %0.3f", 188.0 * (blocks - saved_blocks) / (cycle - window));

    line_mode = 3;
    wait_cycles(2000);

    // Codeword pairs, random line gaps, and a flush in mid-traffic in each.
    line_mode = 1;
    wait_cycles(4000);
    flush_link(3, 1'b1);
    wait_cycles(3000);
    line_mode = 2;
    wait_cycles(3000);
    flush_link(1, 1'b0);
    wait_cycles(4000);
    line_mode = 0;

    // Drain and see every credit come home.
    stop_frames = 1'b1;
    wait (beat_data[0].size() == 0 && beat_data[1].size() == 0);
    wait_cycles(3000);
    drain_grants();
    wait_cycles(200);
    for (int s = 0; s < 2; s++) begin
      if (new_number[s] != made_total[s] || ack_number[s] != made_total[s]) begin
        $error("slot %0d: %0d packets made, %0d sent, %0d acknowledged", s, made_total[s],
               new_number[s], ack_number[s]);
        errors++;
      end
      if (credits[s] != 16) begin
        $error("slot %0d: %0d credits home, expected 16", s, credits[s]);
        errors++;
      end
    end
    if (data_packets < 500 || status_carried < 20 || ctrl_packets < 10 || replays < 5
        || purged != 1) begin
      $error("too little covered: %0d DATA, %0d STATUS in spares, %0d control, %0d replays",
             data_packets, status_carried, ctrl_packets, replays);
      errors++;
    end
    $display("tb_tx_path: %0d DATA packets, %0d control, %0d STATUS in spare dwords, %0d replays, %0d frames, %0d idle blocks, %0d errors",
             data_packets, ctrl_packets, status_carried, replays, frames_made[0] + frames_made[1],
             idle_blocks, errors);
    if (errors != 0 || idle_blocks != 0) $fatal(1, "tb_tx_path FAILED");
    $display("tb_tx_path PASSED");
    $finish;
  end

endmodule
