// Two lanes wired to each other through delay lines that can corrupt, drop, hold and repeat words.

module tb_link_pair;

  localparam int     LINE_DELAY = 20;          // cycles from the SerDes taking a word to the far end
  localparam int     INGRESS_ENTRIES = 4;      // slot buffer of the top's ingress model
  localparam int     READY_BOUND = 20000;
  localparam int     SETTLE_BOUND = 40000;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int     BURST_CYCLES = 141;       // 100 ns at 709 ps
  localparam int     PIPELINE = 150;           // receive to transmit reaction of a lane, generous

  // CLOCK
  logic clk = 1'b0;
  always #5 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // LANES
  // End 0 is A and end 1 is B. Line d carries the words of end d to end 1-d.
  logic [1:0]  rst_n = 2'b00;
  logic [1:0]  link_reset = 2'b00;
  logic [11:0] replay_timeout = 12'h3FF;
  logic [1:0]  tx_strobe = 2'b00;
  logic [1:0]  rx_strobe = 2'b00;
  wire  [39:0] tx_data [0:1];
  logic [39:0] rx_data [0:1];
  logic [63:0] eg_data [0:1];
  logic [1:0]  eg_slot = 2'b00;
  logic [1:0]  eg_sof = 2'b00;
  logic [1:0]  eg_eof = 2'b00;
  logic [1:0]  eg_half = 2'b00;
  logic [1:0]  eg_valid = 2'b00;
  wire  [1:0]  eg_credit [0:1];
  wire  [63:0] in_data [0:1];
  wire  [1:0]  in_slot;
  wire  [1:0]  in_sof;
  wire  [1:0]  in_eof;
  wire  [1:0]  in_err;
  wire  [1:0]  in_half;
  wire  [1:0]  in_valid;
  logic [1:0]  in_ready [0:1];
  wire  [1:0]  lock;
  wire  [1:0]  ready;
  wire  [1:0]  cw_corrected;
  wire  [1:0]  cw_bad;
  wire  [1:0]  pkt_crc;
  wire  [1:0]  nak;
  wire  [1:0]  replay;
  wire  [1:0]  frame_err;
  wire  [1:0]  scan_out [0:1];

  for (genvar e = 0; e < 2; e++) begin : g_end
    sas_lane u_lane (
      .core_clk           (clk),
      .rst_n              (rst_n[e]),
      .scan_en            (1'b0),
      .scan_in            (2'b00),
      .scan_out           (scan_out[e]),
      .sd_tx_data         (tx_data[e]),
      .sd_tx_strobe       (tx_strobe[e]),
      .sd_rx_data         (rx_data[e]),
      .sd_rx_strobe       (rx_strobe[e]),
      .eg_data            (eg_data[e]),
      .eg_slot            (eg_slot[e]),
      .eg_sof             (eg_sof[e]),
      .eg_eof             (eg_eof[e]),
      .eg_half            (eg_half[e]),
      .eg_valid           (eg_valid[e]),
      .eg_credit          (eg_credit[e]),
      .in_data            (in_data[e]),
      .in_slot            (in_slot[e]),
      .in_sof             (in_sof[e]),
      .in_eof             (in_eof[e]),
      .in_err             (in_err[e]),
      .in_half            (in_half[e]),
      .in_valid           (in_valid[e]),
      .in_ready           (in_ready[e]),
      .cfg_link_reset     (link_reset[e]),
      .cfg_replay_timeout (replay_timeout),
      .st_lock            (lock[e]),
      .st_ready           (ready[e]),
      .st_cw_corrected    (cw_corrected[e]),
      .st_cw_bad          (cw_bad[e]),
      .st_pkt_crc         (pkt_crc[e]),
      .st_nak             (nak[e]),
      .st_replay          (replay[e]),
      .st_frame_err       (frame_err[e])
    );
  end

  // RESULTS
  int    errors = 0;
  int    passed = 0;
  int    failed = 0;
  string case_name = "";
  bit    trace = 1'b0;

  task automatic fail(input string message);
    if (errors < 12) $display("ERROR %s at cycle %0d: %s", case_name, cycle, message);
    errors++;
  endtask

  function automatic string end_name(input int e);
    return e == 0 ? "A" : "B";
  endfunction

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

  // 24G STROBES
  // 75 strobes in 188 cycles, as 37 back-to-back pairs and one single
  function automatic bit strobe_24g(input longint count);
    int phase;
    int start;
    phase = int'(count % 188);
    for (int k = 0; k < 38; k++) begin
      start = (k * 188) / 38;
      if (phase == start || (k < 37 && phase == start + 1)) return 1'b1;
    end
    return 1'b0;
  endfunction

  int tx_phase [0:1];
  int rx_phase [0:1];

  // LINE FAULTS, ONE SET FOR EACH LINE
  longint corrupt_until [0:1];          // words taken before this cycle are corrupted
  bit     keep_headers [0:1];           // corruption spares the sync headers, so lock holds
  int     drop_words [0:1];             // lose the next words taken
  longint hold_until [0:1];             // deliver nothing before this cycle
  bit     insert_due [0:1];             // insert the held copy at the next four-block boundary

  logic [39:0] line_word [0:1][$];
  longint      line_due [0:1][$];

  // Sync header bits of the word, from its place in the transmit block grid
  function automatic logic [39:0] header_mask(input int index);
    logic [39:0] mask;
    mask = '0;
    for (int b = 0; b < 40; b++) begin
      if ((40 * index + b) % 150 < 2) mask[b] = 1'b1;
    end
    return mask;
  endfunction

  // LINE MONITOR
  // Words taken from each end are cut into blocks on that end's own grid,
  // descrambled and parsed, so that the cases can see which packets left.
  int          monitor_index [0:1];     // index of the last word seen, -1 after a reset
  int          monitor_run [0:1];       // words in a row on one grid
  logic [599:0] group_bits [0:1];
  longint      group_cycle [0:1][0:14];
  bit          group_hit [0:1][0:14];
  logic [57:0] history [0:1];
  int          data_left [0:1];         // blocks of a DATA packet still to come

  // Packets seen since the last mark of the line
  longint      first_ready_sign [0:1];  // INIT with ready set, STATUS or DATA
  longint      first_data [0:1];
  longint      first_init_clear [0:1];  // INIT with ready clear
  longint      ready_after_clear [0:1]; // first sign of READY after it
  longint      data_times [0:1][$];
  int          data_seen [0:1];
  int          watch_credit [0:1];      // slot 0 credit total to look for, -1 for none
  int          watch_destroyed [0:1];   // headers with it that the line corrupted
  longint      watch_through [0:1];     // first one that passed intact

  // Copy of four blocks that hold an INIT with matching flags and no other
  // packet, the latest while armed. The INIT may not be the first block,
  // whose first 58 bits the far descrambler takes from the words before the
  // copy.
  bit          copy_armed [0:1];
  int          group_packets [0:1];
  logic [31:0] copy_match [0:1];
  logic [2:0]  copy_mask [0:1];         // init_seen, ready, fresh
  logic [2:0]  copy_value [0:1];
  bit          copy_valid [0:1];
  logic [39:0] copy_words [0:1][0:14];

  task automatic mark_line(input int d);
    first_ready_sign[d] = NEVER;
    first_data[d] = NEVER;
    first_init_clear[d] = NEVER;
    ready_after_clear[d] = NEVER;
    data_times[d].delete();
    data_seen[d] = 0;
  endtask

  function automatic string header_text(input logic [31:0] header);
    case (header[31:30])
      2'b01: return $sformatf("DATA conn %0d seq %0d ack %0d credit %0d", header[29], header[28:24], header[23:19], header[18:14]);
      2'b10: return $sformatf("STATUS ack %0d/%0d credit %0d/%0d nak %0b%0b", header[29:25], header[19:15], header[24:20], header[14:10], header[9], header[8]);
      default: return $sformatf("INIT ack %0d/%0d credit %0d/%0d init_seen %0b ready %0b fresh %0b", header[29:25], header[19:15], header[24:20], header[14:10], header[7], header[6], header[5]);
    endcase
  endfunction

  task automatic ready_sign(input int d, input longint at);
    if (first_ready_sign[d] == NEVER) first_ready_sign[d] = at;
    if (first_init_clear[d] != NEVER && ready_after_clear[d] == NEVER) ready_after_clear[d] = at;
  endtask

  task automatic control_seen(input int d, input logic [31:0] header, input longint at, input bit hit);
    if (header[31:30] == 2'b10) begin
      ready_sign(d, at);
    end else begin
      if (header[6]) ready_sign(d, at);
      if (!header[6] && first_init_clear[d] == NEVER) first_init_clear[d] = at;
    end
    if (watch_credit[d] >= 0 && header[24:20] == watch_credit[d]) begin
      if (hit) watch_destroyed[d]++;
      else if (watch_through[d] == NEVER) watch_through[d] = at;
    end
    group_packets[d]++;
    if (header[31:30] == 2'b11 && ((header[7:5] ^ copy_value[d]) & copy_mask[d]) == 3'b000) copy_match[d] = header;
  endtask

  task automatic parse_block(input int d, input int j);
    logic [149:0] block;
    logic [127:0] payload;
    logic [31:0]  dword0;
    logic [31:0]  dword2;
    logic         scrambled;
    longint       at;
    longint       spare_at;
    bit           hit;
    block = group_bits[d][150 * j +: 150];
    for (int n = 0; n < 128; n++) begin
      scrambled = block[2 + n];
      payload[n] = scrambled ^ history[d][38] ^ history[d][57];
      history[d] = {history[d][56:0], scrambled};
    end
    dword0 = payload[31:0];
    dword2 = payload[95:64];
    at = group_cycle[d][(150 * j + 33) / 40];
    hit = group_hit[d][(150 * j + 33) / 40];
    spare_at = group_cycle[d][(150 * j + 97) / 40];
    if (block[1:0] == 2'b01) begin
      data_left[d] = 0;
      if (dword0[31:30] != 2'b00) begin
        if (trace) $display("%0d line %s: %s%s", at, end_name(d), header_text(dword0), hit ? " (corrupted)" : "");
        if (dword0[31:30] == 2'b01) begin
          data_left[d] = 4;
          data_seen[d]++;
          group_packets[d]++;
          data_times[d].push_back(at);
          if (first_data[d] == NEVER) first_data[d] = at;
          ready_sign(d, at);
        end else begin
          control_seen(d, dword0, at, hit);
        end
      end
    end else if (block[1:0] == 2'b10 && data_left[d] > 0) begin
      data_left[d]--;
      if (data_left[d] == 0 && dword2[31]) begin
        if (trace) $display("%0d line %s:   spare %s", spare_at, end_name(d), header_text(dword2));
        control_seen(d, dword2, spare_at, group_hit[d][(150 * j + 97) / 40]);
      end
    end else begin
      data_left[d] = 0;
    end
  endtask

  task automatic monitor_word(input int d, input logic [39:0] word, input int index, input bit hit);
    if (index < 0) begin
      monitor_index[d] = -1;
      monitor_run[d] = 0;
      return;
    end
    if (index == 0) begin
      history[d] = '1;
      data_left[d] = 0;
      monitor_run[d] = 0;
    end else if (index != monitor_index[d] + 1) begin
      monitor_run[d] = 0;
    end
    monitor_index[d] = index;
    monitor_run[d]++;
    group_bits[d][40 * (index % 15) +: 40] = word;
    group_cycle[d][index % 15] = cycle;
    group_hit[d][index % 15] = hit;
    if (index % 15 == 14 && monitor_run[d] >= 15) begin
      parse_block(d, 0);
      group_packets[d] = 0;
      copy_match[d] = '0;
      for (int j = 1; j < 4; j++) parse_block(d, j);
      if (copy_armed[d] && group_packets[d] == 1 && copy_match[d] != '0) begin
        for (int i = 0; i < 15; i++) copy_words[d][i] = group_bits[d][40 * i +: 40];
        copy_valid[d] = 1'b1;
        if (trace) $display("%0d line %s: copy taken of %s", cycle, end_name(d), header_text(copy_match[d]));
      end
    end
  endtask

  // LINES
  // The SerDes takes a word at the end of the cycle after its strobe. The
  // word's index counts from the first word that the lane loads after reset.
  bit     take_due [0:1];
  int     load_index [0:1];
  int     next_index [0:1];
  longint loads [0:1];                  // words loaded since the bench started
  longint origin [0:1];                 // loads before the lane's word 0

  task automatic line_take(input int d, input logic [39:0] word, input int index);
    logic [39:0] noise;
    bit          hit;
    hit = cycle < corrupt_until[d];
    monitor_word(d, word, index, hit);
    if (drop_words[d] > 0) begin
      drop_words[d]--;
      return;
    end
    if (hit) begin
      noise = {$urandom(), $urandom()};
      noise = noise | 40'h80_2008_0200;
      if (keep_headers[d] && index >= 0) noise = noise & ~header_mask(index);
      word = word ^ noise;
    end
    line_word[d].push_back(word);
    line_due[d].push_back(cycle + LINE_DELAY);
    if (insert_due[d] && copy_valid[d] && index >= 0 && index % 15 == 14) begin
      for (int i = 0; i < 15; i++) begin
        line_word[d].push_back(copy_words[d][i]);
        line_due[d].push_back(cycle + LINE_DELAY);
      end
      insert_due[d] = 1'b0;
      if (trace) $display("%0d line %s: copy inserted", cycle, end_name(d));
    end
  endtask

  always @(posedge clk) begin
    int  far;
    bit  give;
    for (int d = 0; d < 2; d++) begin
      // Word taken from end d
      if (take_due[d]) line_take(d, tx_data[d], load_index[d]);
      take_due[d] = tx_strobe[d];
      if (!rst_n[d]) begin
        next_index[d] = 0;
        if (tx_strobe[d]) load_index[d] = -1;
      end else if (tx_strobe[d]) begin
        if (next_index[d] == 0) origin[d] = loads[d];
        load_index[d] = next_index[d];
        next_index[d]++;
      end
      if (tx_strobe[d]) loads[d]++;
      tx_strobe[d] <= strobe_24g(cycle + tx_phase[d]);

      // Word given to the far end
      far = 1 - d;
      give = strobe_24g(cycle + rx_phase[far]) && cycle >= hold_until[d]
          && line_word[d].size() > 0 && line_due[d][0] <= cycle;
      rx_strobe[far] <= give;
      if (give) begin
        rx_data[far] <= line_word[d].pop_front();
        void'(line_due[d].pop_front());
      end
    end
  end

  // TRANSPORT, EGRESS
  // Each slot sends whole frames against its 16 credits, one credit at sof
  // and one at every eighth beat after it. Dword 0 of a frame names it.
  int          credits [0:1][0:1];
  int          frames_to_send [0:1][0:1];
  int          frames_started [0:1][0:1];
  bit          sending [0:1][0:1];
  logic [31:0] frame [0:1][0:1][0:262];
  int          frame_length [0:1][0:1];
  int          frame_beat [0:1][0:1];
  int          length_min [0:1][0:1];
  int          length_max [0:1][0:1];
  bit          last_slot [0:1];
  logic [31:0] sent_words [0:1][0:1][$]; // each frame as its length, then its dwords
  logic [31:0] sent_names [0:1][0:1][$];
  longint      sent_start [0:1][0:1][$];

  function automatic logic [31:0] frame_name(input int e, input int s, input int serial);
    return {8'hA5, 3'd0, e[0], 3'd0, s[0], serial[15:0]};
  endfunction

  task automatic new_frame(input int e, input int s);
    int          length;
    logic [31:0] sum;
    length = $urandom_range(length_max[e][s], length_min[e][s]);
    sum = 32'hFFFFFFFF;
    for (int i = 0; i < length - 1; i++) begin
      frame[e][s][i] = i == 0 ? frame_name(e, s, frames_started[e][s]) : $urandom();
      sum = crc_step(sum, frame[e][s][i]);
    end
    frame[e][s][length - 1] = ~sum;
    frames_started[e][s]++;
    frame_length[e][s] = length;
    frame_beat[e][s] = 0;
    sending[e][s] = 1'b1;
    sent_names[e][s].push_back(frame[e][s][0]);
    sent_start[e][s].push_back(cycle);
    sent_words[e][s].push_back(length);
    for (int i = 0; i < length; i++) sent_words[e][s].push_back(frame[e][s][i]);
  endtask

  function automatic bit may_send(input int e, input int s);
    if (!sending[e][s] && frames_to_send[e][s] == 0) return 1'b0;
    if (!sending[e][s] || frame_beat[e][s] % 8 == 0) return credits[e][s] > 0;
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    bit can [0:1];
    int s;
    int dword;
    for (int e = 0; e < 2; e++) begin
      eg_valid[e] = 1'b0;

      // The transport drops its credits and any open frame in reset
      for (int k = 0; k < 2; k++) begin
        if (!rst_n[e]) begin
          credits[e][k] = 16;
          sending[e][k] = 1'b0;
        end
        can[k] = rst_n[e] && may_send(e, k);
      end
      if (can[0] || can[1]) begin
        s = (can[0] && can[1]) ? !last_slot[e] : can[1];
        last_slot[e] = s;
        if (!sending[e][s]) begin
          new_frame(e, s);
          frames_to_send[e][s]--;
        end
        if (frame_beat[e][s] % 8 == 0) credits[e][s]--;
        dword = 2 * frame_beat[e][s];
        eg_slot[e] = s;
        eg_sof[e] = frame_beat[e][s] == 0;
        eg_eof[e] = dword + 2 >= frame_length[e][s];
        eg_half[e] = dword + 1 == frame_length[e][s];
        eg_data[e] = {eg_half[e] ? 32'd0 : frame[e][s][dword + 1], frame[e][s][dword]};
        eg_valid[e] = 1'b1;
        frame_beat[e][s]++;
        if (eg_eof[e]) sending[e][s] = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int s = 0; s < 2; s++) begin
        if (rst_n[e] && eg_credit[e][s]) begin
          credits[e][s]++;
          if (credits[e][s] > 16) fail($sformatf("%s slot %0d got more than 16 credits", end_name(e), s));
        end
      end
    end
  end

  // TRANSPORT, INGRESS
  // The top lowers in_ready of a slot while fewer than three entries of its
  // buffer are free. Frames that a flush or reset may drop are those started
  // before drop_until.
  int     drain_percent [0:1];
  int     occupancy [0:1][0:1];
  logic [1:0] ready_seen [0:1];
  bit     frame_open [0:1][0:1];
  int     frame_left [0:1][0:1];
  int     received [0:1][0:1];
  int     frames_lost [0:1][0:1];
  int     frames_cut [0:1][0:1];
  longint drop_until = 0;

  initial begin
    for (int e = 0; e < 2; e++) begin
      in_ready[e] = 2'b00;
      ready_seen[e] = 2'b00;
      rx_data[e] = '0;
      eg_data[e] = '0;
    end
  end

  function automatic bit may_drop(input int f, input int s);
    return sent_start[f][s].size() > 0 && sent_start[f][s][0] < drop_until;
  endfunction

  task automatic drop_frame(input int f, input int s, input string how);
    int length;
    if (!may_drop(f, s)) fail($sformatf("frame %h of %s slot %0d %s", sent_names[f][s][0], end_name(f), s, how));
    length = sent_words[f][s].pop_front();
    repeat (length) void'(sent_words[f][s].pop_front());
    void'(sent_names[f][s].pop_front());
    void'(sent_start[f][s].pop_front());
    frames_lost[1 - f][s]++;
  endtask

  task automatic check_dword(input int r, input int s, input logic [31:0] value);
    logic [31:0] expected;
    if (frame_left[r][s] == 0) begin
      fail($sformatf("%s slot %0d frame longer than sent", end_name(r), s));
      return;
    end
    expected = sent_words[1 - r][s].pop_front();
    if (value !== expected) fail($sformatf("%s slot %0d dword %h, expected %h", end_name(r), s, value, expected));
    frame_left[r][s]--;
  endtask

  task automatic ingress_beat(input int r);
    int f;
    int s;
    int position;
    f = 1 - r;
    s = in_slot[r];
    if (!ready_seen[r][s]) fail($sformatf("%s beat of slot %0d without in_ready in the cycle before", end_name(r), s));
    occupancy[r][s]++;
    if (occupancy[r][s] > INGRESS_ENTRIES) fail($sformatf("%s slot %0d ingress buffer overrun", end_name(r), s));
    if (in_sof[r]) begin
      if (frame_open[r][s]) fail($sformatf("%s slot %0d sof inside a frame", end_name(r), s));
      position = -1;
      for (int i = 0; i < sent_names[f][s].size(); i++) begin
        if (sent_names[f][s][i] == in_data[r][31:0]) begin
          position = i;
          break;
        end
      end
      if (position < 0) begin
        fail($sformatf("%s slot %0d frame %h delivered twice or never sent", end_name(r), s, in_data[r][31:0]));
        return;
      end
      repeat (position) drop_frame(f, s, "lost");
      frame_left[r][s] = sent_words[f][s].pop_front();
      frame_open[r][s] = 1'b1;
    end
    if (frame_open[r][s] && in_eof[r] && in_err[r] && in_half[r] && in_data[r] == 64'd0 && frame_left[r][s] > 0) begin
      if (!may_drop(f, s)) fail($sformatf("%s slot %0d frame %h cut", end_name(r), s, sent_names[f][s][0]));
      repeat (frame_left[r][s]) void'(sent_words[f][s].pop_front());
      void'(sent_names[f][s].pop_front());
      void'(sent_start[f][s].pop_front());
      frame_left[r][s] = 0;
      frame_open[r][s] = 1'b0;
      frames_cut[r][s]++;
    end else if (!frame_open[r][s]) begin
      fail($sformatf("%s slot %0d beat outside a frame", end_name(r), s));
    end else begin
      check_dword(r, s, in_data[r][31:0]);
      if (!in_half[r]) check_dword(r, s, in_data[r][63:32]);
      if (in_half[r] && !in_eof[r]) fail("half without eof");
      if (in_eof[r]) begin
        if (frame_left[r][s] != 0) fail($sformatf("%s slot %0d frame %0d dwords short", end_name(r), s, frame_left[r][s]));
        if (in_err[r]) fail($sformatf("%s slot %0d frame %h marked bad", end_name(r), s, sent_names[f][s][0]));
        repeat (frame_left[r][s]) void'(sent_words[f][s].pop_front());
        void'(sent_names[f][s].pop_front());
        void'(sent_start[f][s].pop_front());
        frame_left[r][s] = 0;
        frame_open[r][s] = 1'b0;
        received[r][s]++;
      end
    end
  endtask

  always @(posedge clk) begin
    logic [1:0] next_ready;
    for (int r = 0; r < 2; r++) begin
      if (!rst_n[r]) begin
        // A reset at the receiving end abandons the frame open at its port
        for (int s = 0; s < 2; s++) begin
          if (frame_open[r][s]) begin
            repeat (frame_left[r][s]) void'(sent_words[1 - r][s].pop_front());
            if (!may_drop(1 - r, s)) fail($sformatf("%s slot %0d frame %h cut by reset", end_name(r), s, sent_names[1 - r][s][0]));
            void'(sent_names[1 - r][s].pop_front());
            void'(sent_start[1 - r][s].pop_front());
            frame_open[r][s] = 1'b0;
            frame_left[r][s] = 0;
            frames_cut[r][s]++;
          end
          occupancy[r][s] = 0;
        end
      end else if (in_valid[r]) begin
        ingress_beat(r);
      end
      for (int s = 0; s < 2; s++) begin
        if (occupancy[r][s] > 0 && $urandom_range(99, 0) < drain_percent[r]) occupancy[r][s]--;
        next_ready[s] = INGRESS_ENTRIES - occupancy[r][s] >= 3;
      end
      ready_seen[r] = in_ready[r];
      in_ready[r] <= next_ready;
    end
  end

  // LANE STATUS
  int lock_falls [0:1];
  int ready_falls [0:1];
  int bad_codewords [0:1];
  int crc_errors [0:1];
  int naks [0:1];
  int replays [0:1];
  int frame_errors [0:1];
  bit was_locked [0:1];
  bit was_ready [0:1];

  always @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (rst_n[e]) begin
        if ($isunknown({lock[e], ready[e], eg_credit[e], in_valid[e], in_slot[e], in_sof[e], in_eof[e], in_err[e],
                        in_half[e], cw_corrected[e], cw_bad[e], pkt_crc[e], nak[e], replay[e], frame_err[e]})) begin
          fail($sformatf("%s control output unknown", end_name(e)));
        end
        if (was_locked[e] && !lock[e]) lock_falls[e]++;
        if (was_ready[e] && !ready[e]) ready_falls[e]++;
        if (trace && was_ready[e] != ready[e]) $display("%0d %s %s", cycle, end_name(e), ready[e] ? "READY" : "left READY");
        if (trace && was_locked[e] != lock[e]) $display("%0d %s %s", cycle, end_name(e), lock[e] ? "locked" : "lost lock");
        if (cw_bad[e]) bad_codewords[e]++;
        if (pkt_crc[e]) crc_errors[e]++;
        if (nak[e]) naks[e]++;
        if (replay[e]) replays[e]++;
        if (frame_err[e]) frame_errors[e]++;
        was_locked[e] = lock[e];
        was_ready[e] = ready[e];
      end else begin
        was_locked[e] = 1'b0;
        was_ready[e] = 1'b0;
      end
    end
  end

  // SEQUENCE HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready(input string what);
    for (int i = 0; i < READY_BOUND && !(ready[0] && ready[1]); i++) wait_cycles(1);
    if (!(ready[0] && ready[1])) fail($sformatf("%s: not both READY within %0d cycles (A %0b, B %0b)", what, READY_BOUND, ready[0], ready[1]));
  endtask

  task automatic send(input int e, input int s, input int count, input int shortest, input int longest);
    length_min[e][s] = shortest;
    length_max[e][s] = longest;
    frames_to_send[e][s] += count;
  endtask

  function automatic bit sent_all(input int e, input int s);
    return frames_to_send[e][s] == 0 && !sending[e][s];
  endfunction

  // Delivered at the far end, acknowledged and drained
  function automatic bit quiet();
    for (int e = 0; e < 2; e++) begin
      for (int s = 0; s < 2; s++) begin
        if (!sent_all(e, s) || credits[e][s] != 16 || sent_names[e][s].size() != 0) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_quiet(input int bound);
    for (int i = 0; i < bound && !quiet(); i++) wait_cycles(1);
  endtask

  task automatic clear_line(input int d);
    corrupt_until[d] = 0;
    keep_headers[d] = 1'b0;
    drop_words[d] = 0;
    hold_until[d] = 0;
    insert_due[d] = 1'b0;
    copy_armed[d] = 1'b0;
    copy_valid[d] = 1'b0;
    watch_credit[d] = -1;
    watch_destroyed[d] = 0;
    watch_through[d] = NEVER;
    line_word[d].delete();
    line_due[d].delete();
    mark_line(d);
  endtask

  // Both lanes are reset and every queue of the bench is emptied
  task automatic begin_case(input string name, input int stagger);
    case_name = name;
    errors = 0;
    rst_n = 2'b00;
    link_reset = 2'b00;
    drop_until = 0;
    wait_cycles(2);
    for (int e = 0; e < 2; e++) begin
      clear_line(e);
      tx_phase[e] = $urandom_range(187, 0);
      rx_phase[e] = $urandom_range(187, 0);
      drain_percent[e] = 100;
      last_slot[e] = 1'b0;
      lock_falls[e] = 0;
      ready_falls[e] = 0;
      bad_codewords[e] = 0;
      crc_errors[e] = 0;
      naks[e] = 0;
      replays[e] = 0;
      frame_errors[e] = 0;
      for (int s = 0; s < 2; s++) begin
        frames_to_send[e][s] = 0;
        frames_started[e][s] = 0;
        sending[e][s] = 1'b0;
        credits[e][s] = 16;
        sent_words[e][s].delete();
        sent_names[e][s].delete();
        sent_start[e][s].delete();
        frame_open[e][s] = 1'b0;
        frame_left[e][s] = 0;
        received[e][s] = 0;
        frames_lost[e][s] = 0;
        frames_cut[e][s] = 0;
        length_min[e][s] = 7;
        length_max[e][s] = 263;
      end
    end
    wait_cycles(8);
    rst_n[1] = 1'b1;
    wait_cycles(stagger);
    rst_n[0] = 1'b1;
  endtask

  task automatic start_link(input string name);
    begin_case(name, 0);
    wait_ready("start");
    if (trace) $display("%0d link ready", cycle);
  endtask

  // Core reset of one end. An aligned reset ends so that the lane's word 0
  // falls on its old block grid, and the far end keeps block lock.
  task automatic core_reset(input int e, input int length, input bit aligned);
    rst_n[e] = 1'b0;
    wait_cycles(length);
    if (aligned) begin
      while ((loads[e] - origin[e]) % 15 != 0) wait_cycles(1);
    end
    rst_n[e] = 1'b1;
  endtask

  task automatic pulse_link_reset(input int e, input int length);
    link_reset[e] = 1'b1;
    wait_cycles(length);
    link_reset[e] = 1'b0;
  endtask

  // Wait for the frame count at an end, within a bound
  task automatic wait_received(input int r, input int s, input int count, input int bound, input string what);
    for (int i = 0; i < bound && received[r][s] < count; i++) wait_cycles(1);
    if (received[r][s] < count) fail($sformatf("%s: %s received %0d of %0d frames on slot %0d", what, end_name(r), received[r][s], count, s));
  endtask

  task automatic wait_credits(input int e, input int s, input int bound, input string what);
    for (int i = 0; i < bound && credits[e][s] != 16; i++) wait_cycles(1);
    if (credits[e][s] != 16) fail($sformatf("%s: %s slot %0d holds %0d credits of 16", what, end_name(e), s, credits[e][s]));
  endtask

  // Traffic on both slots both ways after the case, then the final checks:
  // both READY, every frame delivered once or dropped inside the window, every
  // credit home.
  task automatic finish_case();
    for (int e = 0; e < 2; e++) begin
      drain_percent[e] = 100;
      for (int s = 0; s < 2; s++) send(e, s, 4, 7, 263);
    end
    wait_quiet(SETTLE_BOUND);
    wait_cycles(300);
    if (!(ready[0] && ready[1])) fail($sformatf("not both READY at the end (A %0b, B %0b)", ready[0], ready[1]));
    for (int e = 0; e < 2; e++) begin
      for (int s = 0; s < 2; s++) begin
        if (!sent_all(e, s)) fail($sformatf("%s slot %0d still has %0d frames to send", end_name(e), s, frames_to_send[e][s]));
        if (credits[e][s] != 16) fail($sformatf("%s slot %0d holds %0d credits of 16 at the end", end_name(e), s, credits[e][s]));
        if (frame_open[1 - e][s]) fail($sformatf("%s slot %0d frame left open", end_name(1 - e), s));
        while (sent_names[e][s].size() > 0) drop_frame(e, s, "never delivered");
      end
    end
    $display("%s: frames A to B %0d+%0d (lost %0d, cut %0d), B to A %0d+%0d (lost %0d, cut %0d); bad codewords %0d/%0d, packet CRC errors %0d/%0d, NAKs %0d/%0d, replays %0d/%0d, READY lost %0d/%0d, lock lost %0d/%0d",
             case_name, received[1][0], received[1][1], frames_lost[1][0] + frames_lost[1][1], frames_cut[1][0] + frames_cut[1][1],
             received[0][0], received[0][1], frames_lost[0][0] + frames_lost[0][1], frames_cut[0][0] + frames_cut[0][1],
             bad_codewords[0], bad_codewords[1], crc_errors[0], crc_errors[1], naks[0], naks[1], replays[0], replays[1],
             ready_falls[0], ready_falls[1], lock_falls[0], lock_falls[1]);
    if (frame_errors[0] + frame_errors[1] != 0) fail($sformatf("%0d frames with a bad frame CRC", frame_errors[0] + frame_errors[1]));
    if (errors == 0) begin
      $display("PASS %s", case_name);
      passed++;
    end else begin
      $display("FAIL %s: %0d errors", case_name, errors);
      failed++;
    end
  endtask

  // CASES

  // L1: B sent DATA 0, A accepted it and acknowledged it, then A takes a
  // core reset. B, READY and not at zero, must flush on the fresh INIT.
  task automatic case_l1();
    int falls;
    start_link("L1");
    send(1, 0, 1, 7, 7);
    send(0, 1, 2, 20, 40);
    wait_received(0, 0, 1, 5000, "DATA 0");
    wait_credits(1, 0, 5000, "ack of DATA 0");
    wait_received(1, 1, 2, 5000, "traffic from A");
    wait_credits(0, 1, 5000, "acks at A");
    falls = ready_falls[1];
    drop_until = NEVER;
    core_reset(0, 8, 1);
    wait_ready("after the reset of A");
    drop_until = cycle;
    if (lock_falls[1] != 0) fail("B lost block lock, so the INIT did not meet a READY B");
    if (ready_falls[1] == falls) fail("B did not flush on the fresh INIT of A");
    finish_case();
  endtask

  // L2: as L1, but B has accepted nothing, so only its own DATA took it
  // off zero.
  task automatic case_l2();
    int falls;
    start_link("L2");
    send(1, 0, 1, 7, 7);
    wait_received(0, 0, 1, 5000, "DATA 0");
    wait_credits(1, 0, 5000, "ack of DATA 0");
    falls = ready_falls[1];
    drop_until = NEVER;
    core_reset(0, 8, 1);
    wait_ready("after the reset of A");
    drop_until = cycle;
    if (lock_falls[1] != 0) fail("B lost block lock, so the INIT did not meet a READY B");
    if (ready_falls[1] == falls) fail("B, which had sent DATA, did not flush on the fresh INIT of A");
    send(1, 0, 3, 7, 16);
    wait_received(0, 0, 4, 5000, "DATA after the flush");
    finish_case();
  endtask

  // L3: a late copy of A's fresh INIT with init_seen set reaches B after B
  // has sent DATA 0 and A has accepted it. B must not flush. The end that
  // sent such an INIT takes the part of A.
  task automatic case_l3();
    int late;
    int other;
    int falls;
    begin_case("L3", 0);
    for (int d = 0; d < 2; d++) begin
      copy_armed[d] = 1'b1;
      copy_mask[d] = 3'b101;
      copy_value[d] = 3'b101;
    end
    wait_ready("start");
    copy_armed[0] = 1'b0;
    copy_armed[1] = 1'b0;
    late = copy_valid[0] ? 0 : 1;
    other = 1 - late;
    if (!copy_valid[late]) fail("no INIT with fresh and init_seen set to copy");
    send(other, 0, 1, 7, 7);
    wait_received(late, 0, 1, 5000, "DATA 0");
    wait_credits(other, 0, 5000, "ack of DATA 0");
    falls = ready_falls[other];
    insert_due[late] = 1'b1;
    wait_cycles(600);
    if (insert_due[late]) fail("copy not inserted");
    if (ready_falls[other] != falls) fail($sformatf("%s left READY on the late copy of the INIT", end_name(other)));
    finish_case();
  endtask

  // L3 with a full receive buffer: a late copy of the receiver's INIT with
  // fresh, init_seen and ready set arrives while the receiver holds 16
  // packets that its stalled transport has not taken, and the sender waits
  // for credit with more packets queued. The copy's credit total of 0 must
  // not be taken, or the sender overruns the receive buffer.
  task automatic case_l3_credit();
    int receiver;
    int sender;
    int falls;
    begin_case("L3_credit", 0);
    for (int d = 0; d < 2; d++) begin
      copy_armed[d] = 1'b1;
      copy_mask[d] = 3'b111;
      copy_value[d] = 3'b111;
    end
    wait_ready("start");
    wait_cycles(300);
    receiver = copy_valid[1] ? 1 : 0;
    sender = 1 - receiver;
    copy_armed[0] = 1'b0;
    copy_armed[1] = 1'b0;
    if (!copy_valid[receiver]) fail("neither end sent an INIT with fresh, init_seen and ready set");
    send(sender, 0, 20, 7, 16);
    wait_received(receiver, 0, 20, 10000, "first 20 packets");
    wait_credits(sender, 0, 5000, "acks of the first 20");
    drain_percent[receiver] = 0;
    send(sender, 0, 16, 7, 16);
    for (int i = 0; i < 10000 && !(sent_all(sender, 0) && credits[sender][0] == 16); i++) wait_cycles(1);
    if (credits[sender][0] != 16) fail("16 packets were not acknowledged into the stalled buffer");
    send(sender, 0, 12, 7, 16);
    wait_cycles(400);
    mark_line(sender);
    falls = ready_falls[sender];
    insert_due[receiver] = 1'b1;
    wait_cycles(600);
    if (data_seen[sender] != 0) begin
      fail($sformatf("%s sent %0d DATA packets into the full receive buffer of %s after the late INIT",
                     end_name(sender), data_seen[sender], end_name(receiver)));
    end
    if (ready_falls[sender] != falls) fail($sformatf("%s left READY on the late copy of the INIT", end_name(sender)));
    drain_percent[receiver] = 100;
    finish_case();
  endtask

  // L4: one of A's start-up INITs (fresh, ready clear) and A's
  // STATUS that acknowledges DATA 0 are still on the line when B takes a
  // link reset. B must receive nothing sent before its link reset.
  task automatic case_l4();
    begin_case("L4", 0);
    copy_armed[0] = 1'b1;
    copy_mask[0] = 3'b001;
    copy_value[0] = 3'b001;
    wait_ready("start");
    copy_armed[0] = 1'b0;
    if (!copy_valid[0]) fail("no start-up INIT of A to copy");
    wait_cycles(600);
    hold_until[0] = NEVER;
    send(1, 0, 1, 7, 7);
    wait_received(0, 0, 1, 5000, "DATA 0");
    insert_due[0] = 1'b1;
    wait_cycles(60);
    drop_until = NEVER;
    pulse_link_reset(1, 40);
    hold_until[0] = 0;
    wait_ready("after the link reset of B");
    drop_until = cycle;
    if (lock_falls[1] == 0) fail("the link reset did not drop block lock at B");
    finish_case();
  endtask

  // L5: A is in INIT after a loss of lock and has heard B's INITs when B
  // takes a core reset, with B's older packets still on the line. The rules
  // rest on block lock taking longer than a round trip, which is measured.
  task automatic case_l5();
    longint start;
    longint round_trip;
    longint lock_time;
    start_link("L5");

    // Round trip: one packet from the transport to its acknowledgement
    send(1, 0, 1, 7, 7);
    for (int i = 0; i < 5000 && !eg_valid[1]; i++) wait_cycles(1);
    start = cycle;
    wait_credits(1, 0, 5000, "round trip");
    round_trip = cycle - start;

    // Loss of lock at A under traffic, then B's reset as A relocks
    send(1, 0, 30, 7, 263);
    send(1, 1, 30, 7, 263);
    wait_cycles(2000);
    corrupt_until[1] = cycle + 800;
    for (int i = 0; i < 5000 && lock[0]; i++) wait_cycles(1);
    if (lock[0]) fail("A kept lock through the burst");
    for (int i = 0; i < 10000 && !lock[0]; i++) wait_cycles(1);
    wait_cycles(20);
    drop_until = NEVER;
    core_reset(1, 8, 1);
    start = cycle;
    for (int i = 0; i < 10000 && !lock[1]; i++) wait_cycles(1);
    lock_time = cycle - start;
    wait_ready("after the reset of B");
    drop_until = cycle;
    $display("L5: round trip %0d cycles, block lock after reset %0d cycles", round_trip, lock_time);
    if (lock_time <= round_trip) fail($sformatf("block lock (%0d cycles) does not take longer than a round trip (%0d)", lock_time, round_trip));
    finish_case();
  endtask

  // L6: B enters READY on A's INIT while A is still in INIT. B must not send
  // DATA until it has heard that A is READY, and the ends must not flush
  // each other.
  task automatic case_l6();
    begin_case("L6", 40);
    for (int e = 0; e < 2; e++) send(e, 0, 6, 7, 40);
    wait_ready("start");
    wait_cycles(2000);
    for (int e = 0; e < 2; e++) begin
      if (first_data[e] == NEVER) fail($sformatf("%s sent no DATA", end_name(e)));
      if (first_data[e] <= first_ready_sign[1 - e] + LINE_DELAY) begin
        fail($sformatf("%s sent DATA at cycle %0d before it could hear that %s was READY (first sign at %0d)",
                       end_name(e), first_data[e], end_name(1 - e), first_ready_sign[1 - e]));
      end
      if (ready_falls[e] != 0) fail($sformatf("%s left READY %0d times during start-up", end_name(e), ready_falls[e]));
    end
    finish_case();
  endtask

  // L7: A is READY and has heard B ready. B takes a core reset and A sends
  // DATA 0 before B's INIT arrives. A must flush once on that INIT and send
  // no DATA until it hears B ready again.
  task automatic case_l7();
    start_link("L7");
    wait_cycles(500);
    mark_line(0);
    mark_line(1);
    drop_until = NEVER;
    send(0, 0, 1, 7, 7);
    core_reset(1, 8, 1);
    wait_ready("after the reset of B");
    drop_until = cycle;
    wait_cycles(200);
    if (lock_falls[0] != 0) fail("A lost block lock, so the INIT did not meet a READY A");
    if (first_data[0] >= first_init_clear[1] + LINE_DELAY) fail("A sent no DATA before B's INIT arrived, so it never left zero");
    if (ready_falls[0] != 1) fail($sformatf("A left READY %0d times, once expected", ready_falls[0]));

    // No DATA from A between B's INIT reaching it and B's next sign of READY
    // reaching it, less the packets already in A's pipeline
    foreach (data_times[0][i]) begin
      if (data_times[0][i] > first_init_clear[1] + LINE_DELAY + PIPELINE
          && data_times[0][i] <= ready_after_clear[1] + LINE_DELAY) begin
        fail($sformatf("A sent DATA at cycle %0d after B's INIT with ready clear (%0d) and before B's sign of READY (%0d)",
                       data_times[0][i], first_init_clear[1], ready_after_clear[1]));
      end
    end
    finish_case();
  endtask

  // L8: B sent DATA 0, which A never accepted, and then lost lock, so B is
  // in INIT and not at zero while A is READY at zero. Neither may wait for
  // ever.
  task automatic case_l8();
    start_link("L8");
    corrupt_until[1] = NEVER;
    keep_headers[1] = 1'b1;
    mark_line(1);
    drop_until = NEVER;
    send(1, 0, 1, 7, 7);
    for (int i = 0; i < 5000 && data_seen[1] == 0; i++) wait_cycles(1);
    wait_cycles(80);
    corrupt_until[1] = 0;
    keep_headers[1] = 1'b0;
    if (received[0][0] != 0) fail("A accepted DATA 0 through the corrupted line");
    corrupt_until[0] = cycle + 1000;
    for (int i = 0; i < 1000 && lock[1]; i++) wait_cycles(1);
    if (lock[1]) fail("B kept lock through the burst");
    if (replays[1] != 0) fail("B's replay timer fired before it lost lock");
    wait_ready("after B relocked");
    drop_until = cycle;
    if (ready_falls[0] != 0) fail($sformatf("A, READY at zero, left READY %0d times", ready_falls[0]));
    finish_case();
  endtask

  // Lock lost at one end while neither end resets: a word lost on the line
  // into B moves its block grid, so ACKs are lost until B relocks and both
  // exchange INIT. Nothing is dropped or delivered twice.
  task automatic case_relock();
    start_link("relock");
    drain_percent[0] = 40;
    drain_percent[1] = 40;
    for (int e = 0; e < 2; e++) begin
      for (int s = 0; s < 2; s++) send(e, s, 20, 7, 263);
    end
    wait_cycles(3000);
    drop_words[0] = 1;
    for (int i = 0; i < 2000 && lock[1]; i++) wait_cycles(1);
    if (lock[1]) fail("B kept lock after the slip");
    wait_ready("after B relocked");
    if (ready_falls[0] != 0) fail($sformatf("A left READY %0d times, though it kept lock", ready_falls[0]));
    finish_case();
  endtask

  // The ends gain block lock at different times: the line into A is held in
  // errors until B has had lock for 2000 cycles, then later A loses lock
  // under traffic for longer than the replay timeout while B stays READY.
  task automatic case_stagger();
    begin_case("stagger", 0);
    corrupt_until[1] = NEVER;
    for (int i = 0; i < READY_BOUND && !lock[1]; i++) wait_cycles(1);
    if (!lock[1]) fail("B did not gain lock");
    wait_cycles(2000);
    if (lock[0] || ready[1]) fail("A locked or B was READY while the line into A was held in errors");
    corrupt_until[1] = 0;
    wait_ready("after the line into A cleared");
    for (int e = 0; e < 2; e++) begin
      for (int s = 0; s < 2; s++) send(e, s, 12, 7, 263);
    end
    wait_cycles(2000);
    corrupt_until[1] = cycle + 3000;
    wait_cycles(3000);
    if (lock_falls[0] == 0) fail("A kept lock through the burst");
    wait_ready("after A relocked");
    if (ready_falls[1] != 0) fail($sformatf("B left READY %0d times, though it kept lock", ready_falls[1]));
    finish_case();
  endtask

  // The last credit updates lost: A has 16 packets acknowledged by B while
  // B's transport is stalled, then B drains its 16 slots under a burst on the
  // line into A that spares the sync headers. B sends one STATUS a block as
  // its total moves, so the burst runs from the start of the drain to 100 ns
  // after its end. Nothing is outstanding at B and A sends nothing, so only
  // the periodic STATUS can bring A's credit back for its next 16 packets.
  task automatic case_credit_loss();
    longint burst_start;
    longint burst_end;
    start_link("credit_loss");
    drain_percent[1] = 0;
    send(0, 0, 16, 7, 7);
    for (int i = 0; i < 10000 && !(sent_all(0, 0) && credits[0][0] == 16); i++) wait_cycles(1);
    if (credits[0][0] != 16) fail("B did not acknowledge the 16 packets");
    wait_cycles(500);

    watch_credit[1] = 16;
    keep_headers[1] = 1'b1;
    corrupt_until[1] = NEVER;
    burst_start = cycle;
    drain_percent[1] = 100;
    wait_received(1, 0, 16, 3000, "drain");
    wait_cycles(BURST_CYCLES);
    corrupt_until[1] = cycle;
    burst_end = cycle;
    keep_headers[1] = 1'b0;
    if (watch_destroyed[1] == 0) fail("the burst destroyed no credit update with the final total");
    if (watch_through[1] < burst_end) fail("a credit update with the final total passed before the burst ended");

    mark_line(0);
    send(0, 0, 16, 7, 7);
    wait_received(1, 0, 32, 3000, "after the lost credit updates");
    $display("credit_loss: burst of %0d cycles, %0d updates with the final total destroyed, the next came %0d cycles after the burst, A sent again %0d cycles after it",
             burst_end - burst_start, watch_destroyed[1], watch_through[1] - burst_end, first_data[0] - watch_through[1]);
    if (first_data[0] < watch_through[1]) fail("A sent DATA before it heard the final credit total");
    if (watch_through[1] - burst_end > 2 * 256) fail("no STATUS within two intervals after the burst");
    if (lock_falls[0] != 0) fail("A lost lock in the burst");
    finish_case();
  endtask

  // RUN
  string only;
  string names [$];

  initial begin
    int seed;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("case=%s", only)) only = "";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    names = '{"L1", "L2", "L3", "L3_credit", "L4", "L5", "L6", "L7", "L8", "relock", "stagger", "credit_loss"};
    foreach (names[i]) begin
      if (only != "" && only != names[i]) continue;
      case (names[i])
        "L1":          case_l1();
        "L2":          case_l2();
        "L3":          case_l3();
        "L3_credit":   case_l3_credit();
        "L4":          case_l4();
        "L5":          case_l5();
        "L6":          case_l6();
        "L7":          case_l7();
        "L8":          case_l8();
        "relock":      case_relock();
        "stagger":     case_stagger();
        "credit_loss": case_credit_loss();
        default: ;
      endcase
    end
    if (passed + failed == 0) $display("ERROR no case named %s", only);
    $display("link_pair: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
