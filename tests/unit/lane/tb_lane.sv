// One lane with its SerDes words looped back, carrying frames on both slots from egress to ingress.

module tb_lane;

  // CLOCK AND RESET
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst_n = 1'b0;

  // DEVICE UNDER TEST
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = 2'b00;
  wire  [1:0]  scan_out;
  wire  [39:0] sd_tx_data;
  logic        sd_tx_strobe = 1'b0;
  logic [39:0] sd_rx_data = '0;
  logic        sd_rx_strobe = 1'b0;
  logic [63:0] eg_data = '0;
  logic        eg_slot = 1'b0;
  logic        eg_sof = 1'b0;
  logic        eg_eof = 1'b0;
  logic        eg_half = 1'b0;
  logic        eg_valid = 1'b0;
  wire  [1:0]  eg_credit;
  wire  [63:0] in_data;
  wire         in_slot;
  wire         in_sof;
  wire         in_eof;
  wire         in_err;
  wire         in_half;
  wire         in_valid;
  logic [1:0]  in_ready = 2'b00;
  logic        cfg_link_reset = 1'b0;
  logic [11:0] cfg_replay_timeout = 12'h3FF;
  wire         st_lock;
  wire         st_ready;
  wire         st_cw_corrected;
  wire         st_cw_bad;
  wire         st_pkt_crc;
  wire         st_nak;
  wire         st_replay;
  wire         st_frame_err;

  sas_lane u_lane (
    .core_clk           (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .sd_tx_data         (sd_tx_data),
    .sd_tx_strobe       (sd_tx_strobe),
    .sd_rx_data         (sd_rx_data),
    .sd_rx_strobe       (sd_rx_strobe),
    .eg_data            (eg_data),
    .eg_slot            (eg_slot),
    .eg_sof             (eg_sof),
    .eg_eof             (eg_eof),
    .eg_half            (eg_half),
    .eg_valid           (eg_valid),
    .eg_credit          (eg_credit),
    .in_data            (in_data),
    .in_slot            (in_slot),
    .in_sof             (in_sof),
    .in_eof             (in_eof),
    .in_err             (in_err),
    .in_half            (in_half),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .cfg_link_reset     (cfg_link_reset),
    .cfg_replay_timeout (cfg_replay_timeout),
    .st_lock            (st_lock),
    .st_ready           (st_ready),
    .st_cw_corrected    (st_cw_corrected),
    .st_cw_bad          (st_cw_bad),
    .st_pkt_crc         (st_pkt_crc),
    .st_nak             (st_nak),
    .st_replay          (st_replay),
    .st_frame_err       (st_frame_err)
  );

  // CRC-32, BIT 31 FIRST
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [31:0] dword);
    logic [31:0] value;
    logic        feedback;
    value = crc;
    for (int i = 31; i >= 0; i--) begin
      feedback = value[31] ^ dword[i];
      value = {value[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'h0);
    end
    return value;
  endfunction

  int     errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    if (errors < 20) $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // SERDES LOOP
  // 24G pattern: 75 strobes in 188 cycles, as 37 back-to-back pairs and one
  // single. A word is taken at the end of the cycle after its strobe and
  // appears on the receive side in the cycle after that.
  function automatic bit strobe_24g(longint count);
    int phase;
    int start;
    phase = int'(count % 188);
    for (int k = 0; k < 38; k++) begin
      start = (k * 188) / 38;
      if (phase == start || (k < 37 && phase == start + 1)) return 1'b1;
    end
    return 1'b0;
  endfunction

  bit     take_due = 1'b0;
  longint strobes = 0;
  int     corrupt_per_mille = 0;     // words with many bits flipped, an uncorrectable codeword
  int     flip_per_mille = 0;        // words with one bit flipped, which the decoder corrects

  always @(posedge clk) begin
    logic [39:0] word;
    cycle <= cycle + 1;
    sd_rx_strobe <= take_due;
    if (take_due) begin
      word = sd_tx_data;
      if ($urandom_range(999, 0) < corrupt_per_mille) word ^= {$urandom(), $urandom()};
      else if ($urandom_range(999, 0) < flip_per_mille) word[$urandom_range(39, 0)] ^= 1'b1;
      sd_rx_data <= word;
    end
    take_due = sd_tx_strobe;
    sd_tx_strobe <= strobe_24g(cycle);
    if (sd_tx_strobe) strobes++;
  end

  // TRANSPORT, EGRESS SIDE
  // Each slot sends whole frames against its 16 credits, one credit at sof and
  // one at every eighth beat after it. A lane takes a beat every cycle.
  int          credits [0:1];
  int          frames_to_send [0:1];
  logic [31:0] sent_frames [0:1][$];     // dwords of every frame, in order, with a length marker
  int          frames_sent [0:1];
  int          frames_started [0:1];
  longint      frame_start [0:1][$];     // cycle of each frame's first egress beat
  bit          sending [0:1];
  logic [31:0] frame [0:1][0:262];
  int          frame_length [0:1];
  int          frame_beat [0:1];
  bit          last_slot = 1'b0;
  int          send_percent = 100;

  task automatic new_frame(input bit slot);
    int          length;
    logic [31:0] sum;
    length = $urandom_range(263, 7);
    sum = 32'hFFFFFFFF;
    for (int i = 0; i < length - 1; i++) begin
      frame[slot][i] = i == 0 ? frames_started[slot] : $urandom();
      sum = crc_step(sum, frame[slot][i]);
    end
    frame_start[slot].push_back(cycle);
    frames_started[slot]++;
    frame[slot][length - 1] = ~sum;
    frame_length[slot] = length;
    frame_beat[slot] = 0;
    sending[slot] = 1'b1;
    sent_frames[slot].push_back(length);
    for (int i = 0; i < length; i++) sent_frames[slot].push_back(frame[slot][i]);
  endtask

  function automatic bit may_send(input bit slot);
    if (!sending[slot] && frames_to_send[slot] == 0) return 1'b0;
    if (!sending[slot] || frame_beat[slot] % 8 == 0) return credits[slot] > 0;
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    bit          slot;
    bit          can [0:1];
    int          dword;
    eg_valid = 1'b0;
    for (int s = 0; s < 2; s++) can[s] = rst_n && st_ready && may_send(s);
    if ((can[0] || can[1]) && $urandom_range(99, 0) < send_percent) begin
      slot = (can[0] && can[1]) ? !last_slot : can[1];
      last_slot = slot;
      if (!sending[slot]) begin
        new_frame(slot);
        frames_to_send[slot]--;
      end
      if (frame_beat[slot] % 8 == 0) credits[slot]--;
      dword = 2 * frame_beat[slot];
      eg_slot = slot;
      eg_sof = frame_beat[slot] == 0;
      eg_eof = dword + 2 >= frame_length[slot];
      eg_half = dword + 1 == frame_length[slot];
      eg_data = {eg_half ? 32'd0 : frame[slot][dword + 1], frame[slot][dword]};
      eg_valid = 1'b1;
      frame_beat[slot]++;
      if (eg_eof) begin
        sending[slot] = 1'b0;
        frames_sent[slot]++;
      end
    end
  end

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst_n && eg_credit[s]) begin
        credits[s]++;
        if (credits[s] > 16) fail($sformatf("slot %0d got more than 16 credits", s));
      end
    end
  end

  // TRANSPORT, INGRESS SIDE
  int  ready_percent = 100;
  bit  frame_open [0:1];
  int  frame_left [0:1];
  int  frames_received [0:1];
  longint dwords_received = 0;
  logic [1:0] ready_seen = 2'b00;

  always @(negedge clk) begin
    for (int s = 0; s < 2; s++) in_ready[s] = $urandom_range(99, 0) < ready_percent;
  end

  // Frames whose first beat left before a link reset ended may be lost or cut
  longint reset_end = -1;
  int     frames_lost = 0;
  int     frames_cut = 0;

  function automatic bit may_lose(input bit slot);
    return frame_start[slot].size() > 0 && frame_start[slot][0] <= reset_end;
  endfunction

  task automatic drop_frame(input bit slot);
    int length;
    if (!may_lose(slot)) fail($sformatf("slot %0d lost a frame", slot));
    length = sent_frames[slot].pop_front();
    repeat (length) void'(sent_frames[slot].pop_front());
    void'(frame_start[slot].pop_front());
    frames_lost++;
  endtask

  task automatic check_dword(input bit slot, input logic [31:0] value);
    logic [31:0] expected;
    if (frame_left[slot] == 0) begin
      fail($sformatf("slot %0d frame longer than sent", slot));
      return;
    end
    expected = sent_frames[slot].pop_front();
    if (value != expected) fail($sformatf("slot %0d dword %h, expected %h", slot, value, expected));
    frame_left[slot]--;
    dwords_received++;
  endtask

  always @(posedge clk) begin
    bit slot;
    if (rst_n && in_valid) begin
      slot = in_slot;
      if (!ready_seen[slot]) fail($sformatf("beat of slot %0d without in_ready in the cycle before", slot));
      if (in_sof) begin
        if (frame_open[slot]) fail($sformatf("slot %0d sof inside a frame", slot));
        while (sent_frames[slot].size() > 1 && sent_frames[slot][1] != in_data[31:0]) drop_frame(slot);
        if (sent_frames[slot].size() == 0) begin
          fail($sformatf("slot %0d frame that was never sent", slot));
        end else begin
          frame_left[slot] = sent_frames[slot].pop_front();
          frame_open[slot] = 1'b1;
        end
      end
      if (frame_open[slot] && in_eof && in_err && in_half && in_data == 64'd0 && frame_left[slot] > 0 && may_lose(slot)) begin
        repeat (frame_left[slot]) void'(sent_frames[slot].pop_front());
        frame_start[slot].pop_front();
        frame_left[slot] = 0;
        frame_open[slot] = 1'b0;
        frames_cut++;
      end else if (!frame_open[slot]) begin
        fail($sformatf("slot %0d beat outside a frame", slot));
      end else begin
        check_dword(slot, in_data[31:0]);
        if (!in_half) check_dword(slot, in_data[63:32]);
        if (in_half && !in_eof) fail("half without eof");
        if (in_eof) begin
          if (frame_left[slot] != 0) fail($sformatf("slot %0d frame %0d dwords short", slot, frame_left[slot]));
          if (in_err) fail($sformatf("slot %0d frame marked bad", slot));
          frame_open[slot] = 1'b0;
          frames_received[slot]++;
          void'(frame_start[slot].pop_front());
        end
      end
    end
    ready_seen = in_ready;
  end

  // STATUS
  int pkt_crc_errors = 0;
  int frame_errors = 0;
  int naks = 0;
  int replays = 0;
  int codewords_bad = 0;
  int corrected = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({scan_out, eg_credit, in_valid, in_slot, in_sof, in_eof, in_err, in_half, st_lock, st_ready,
                      st_cw_corrected, st_cw_bad, st_pkt_crc, st_nak, st_replay, st_frame_err})) begin
        fail("control output unknown after reset");
      end
      if (in_valid && $isunknown(in_data)) fail("unknown ingress data");
      if ($isunknown(sd_tx_data)) fail("unknown transmit word");
      if (st_pkt_crc) pkt_crc_errors++;
      if (st_frame_err) frame_errors++;
      if (st_nak) naks++;
      if (st_replay) replays++;
      if (st_cw_bad) codewords_bad++;
      if (st_cw_corrected) corrected++;
    end
  end

  // SEQUENCE
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    longint start_cycle;
    longint start_dwords;
    longint start_strobes;
    real    frame_gbps;
    real    line_share;
    for (int s = 0; s < 2; s++) begin
      credits[s] = 16;
      frames_to_send[s] = 0;
      frames_sent[s] = 0;
      frames_received[s] = 0;
      sending[s] = 1'b0;
      frame_open[s] = 1'b0;
      frame_left[s] = 0;
    end

    wait_cycles(8);
    rst_n = 1'b1;

    // Block lock and the INIT exchange
    for (int i = 0; i < 20000 && !st_ready; i++) wait_cycles(1);
    if (!st_lock || !st_ready) fail("link not ready after reset");
    $display("link ready at cycle %0d", cycle);

    // Both slots at full rate, the top always ready
    frames_to_send[0] = 40;
    frames_to_send[1] = 40;
    start_cycle = cycle;
    start_dwords = dwords_received;
    start_strobes = strobes;
    while (frames_received[0] + frames_received[1] < 80 && cycle < start_cycle + 400000) wait_cycles(1);
    frame_gbps = real'(dwords_received - start_dwords) * 32.0 / (real'(cycle - start_cycle) * 0.709);
    line_share = real'(strobes - start_strobes) / real'(cycle - start_cycle);
    $display("full rate: %0d + %0d frames in %0d cycles, frame data %.2f Gb/s at %.4f words a cycle",
             frames_received[0], frames_received[1], cycle - start_cycle, frame_gbps, line_share);

    // Back-pressure from the top and gaps from the transport
    ready_percent = 40;
    send_percent = 60;
    frames_to_send[0] = 30;
    frames_to_send[1] = 30;
    start_cycle = cycle;
    while (frames_received[0] + frames_received[1] < 140 && cycle < start_cycle + 600000) wait_cycles(1);
    ready_percent = 100;
    wait_cycles(2000);
    if (pkt_crc_errors != 0 || frame_errors != 0 || codewords_bad != 0) begin
      fail($sformatf("%0d packet CRC errors, %0d bad frames, %0d bad codewords on a clean line", pkt_crc_errors, frame_errors, codewords_bad));
    end

    // Line errors: corrected codewords, and lost blocks that NAK and replay recover
    send_percent = 100;
    corrupt_per_mille = 3;
    flip_per_mille = 10;
    frames_to_send[0] = 30;
    frames_to_send[1] = 30;
    start_cycle = cycle;
    while (frames_received[0] + frames_received[1] < 200 && cycle < start_cycle + 600000) wait_cycles(1);
    corrupt_per_mille = 0;
    flip_per_mille = 0;
    wait_cycles(4000);
    if (codewords_bad == 0 || corrected == 0) fail("line errors did not reach the decoder");
    if (naks + replays == 0) fail("no NAK or replay after lost blocks");
    if (frame_errors != 0) fail($sformatf("%0d bad frames delivered", frame_errors));

    // Link reset in mid-traffic: frames under way may be lost or cut, later
    // ones arrive whole, and every credit comes home
    frames_to_send[0] = 30;
    frames_to_send[1] = 30;
    start_cycle = cycle;
    while (frames_received[0] + frames_received[1] < 210) wait_cycles(1);
    while (!frame_open[0] && !frame_open[1]) wait_cycles(1);
    cfg_link_reset = 1'b1;
    reset_end = cycle + 1000000;
    wait_cycles(40);
    cfg_link_reset = 1'b0;
    reset_end = cycle + 8;
    wait_cycles(8);
    for (int i = 0; i < 20000 && !st_ready; i++) wait_cycles(1);
    if (!st_ready) fail("link not ready after the link reset");
    while (sending[0] || sending[1] || frames_to_send[0] + frames_to_send[1] > 0) wait_cycles(1);
    wait_cycles(6000);
    $display("link reset: %0d frames lost and %0d cut among those under way", frames_lost, frames_cut);
    if (frames_cut == 0) fail("no frame was cut by the link reset");

    for (int s = 0; s < 2; s++) begin
      while (sent_frames[s].size() > 0) drop_frame(s);
      if (credits[s] != 16) fail($sformatf("slot %0d: %0d credits home of 16", s, credits[s]));
    end
    if (frames_received[0] + frames_received[1] + frames_lost + frames_cut != frames_sent[0] + frames_sent[1]) begin
      fail("frames received, lost and cut do not add up to those sent");
    end
    $display("line errors: %0d codewords corrected, %0d uncorrectable, %0d packet CRC errors, %0d NAKs, %0d replays",
             corrected, codewords_bad, pkt_crc_errors, naks, replays);
    if (errors == 0) $display("PASS tb_lane: %0d + %0d frames", frames_received[0], frames_received[1]);
    else $fatal(1, "FAIL tb_lane: %0d errors", errors);
    $finish;
  end

endmodule
