// Block-level testbench of the receive parser and the reassembly buffers against a reference model.
`timescale 1ns / 1ps

module tb_link_rx;

  // CLOCK AND RESET
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst_n = 1'b0;

  // DEVICE UNDER TEST
  logic [127:0] rxb_data = '0;
  logic         rxb_ctrl = 1'b0;
  logic         rxb_bad = 1'b0;
  logic         rxb_valid = 1'b0;
  logic         link_ready = 1'b0;
  logic         link_flush = 1'b0;
  logic [1:0]   in_ready = 2'b00;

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
  wire [9:0]  near_expected;
  wire [1:0]  near_nak_req;
  wire        near_status_req;
  wire [9:0]  near_credit;
  wire        st_pkt_crc;
  wire        st_frame_err;
  wire [1:0]  buf_wr_en;
  wire [6:0]  buf_wr_addr;
  wire [63:0] buf_wr_data;
  wire        buf_start;
  wire [1:0]  buf_commit;
  wire        buf_slot;
  wire [3:0]  buf_count;
  wire        buf_sof;
  wire        buf_eof;
  wire [63:0] in_data;
  wire        in_slot;
  wire        in_sof;
  wire        in_eof;
  wire        in_err;
  wire        in_half;
  wire        in_valid;

  rx_pkt u_rx_pkt (
    .core_clk         (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .rxb_data         (rxb_data),
    .rxb_ctrl         (rxb_ctrl),
    .rxb_bad          (rxb_bad),
    .rxb_valid        (rxb_valid),
    .link_ready       (link_ready),
    .link_at_zero     (1'b0),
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
    .core_clk      (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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

  // CRC-32, BIT 31 FIRST
  localparam logic [31:0] ONES = 32'hFFFFFFFF;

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

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // REFERENCE RECEIVER
  // Parses each block as it is driven and predicts the ingress beats, the
  // totals for the transmit side and the number of each event pulse.
  logic [31:0] model_dword [0:19];
  int          model_blocks = 0;
  bit          model_open = 1'b0;
  int          model_expected [0:1];       // packets accepted since the last flush
  bit          model_nak_done [0:1];
  logic [31:0] model_frame_crc [0:1];

  logic [67:0] expect_beats [0:1][$];      // {err, half, eof, sof, data}
  logic [23:0] expect_far [$];             // {valid, nak, credit, ack}
  logic [2:0]  expect_init [$];

  int want_nak [0:1];
  int want_status = 0;
  int want_pkt_crc = 0;
  int want_data_ok = 0;
  int got_nak [0:1];
  int got_status = 0;
  int got_pkt_crc = 0;
  int got_data_ok = 0;
  int frames_delivered [0:1];
  int frames_bad = 0;
  int frames_cut = 0;

  task automatic push_beat(input bit slot, input logic [67:0] beat);
    expect_beats[slot].push_back(beat);
  endtask

  task automatic model_ctrl(input logic [31:0] header, input logic [31:0] crc);
    logic [31:0] sum;
    sum = ~crc_step(ONES, header);
    if (sum != crc) begin
      want_pkt_crc++;
      return;
    end
    if (header[31:30] == 2'b11) expect_init.push_back(header[7:5]);
    // An INIT with fresh set gives no totals; the lane's own zero state is held clear here
    if (link_ready && !(header[31:30] == 2'b11 && header[5])) begin
      expect_far.push_back({2'b11, (header[31:30] == 2'b10) ? {header[8], header[9]} : 2'b00,
                            header[14:10], header[24:20], header[19:15], header[29:25]});
    end
  endtask

  task automatic model_commit(input bit slot);
    logic [31:0] header;
    logic [3:0]  count;
    bit          bad;
    int          beats;
    logic [63:0] data;
    bit          last;
    header = model_dword[0];
    count = header[11:8];
    bad = 1'b0;
    for (int p = 0; p <= count; p++) begin
      if (header[13] && p == 0) model_frame_crc[slot] = ONES;
      if (header[12] && p == count) bad = (~model_frame_crc[slot] != model_dword[1 + p]);
      else model_frame_crc[slot] = crc_step(model_frame_crc[slot], model_dword[1 + p]);
    end
    beats = count / 2 + 1;
    for (int b = 0; b < beats; b++) begin
      data = {model_dword[2 + 2 * b], model_dword[1 + 2 * b]};
      last = header[12] && b == beats - 1;
      push_beat(slot, {last && bad, last && !count[0], last, header[13] && b == 0, data});
    end
    model_expected[slot]++;
    model_nak_done[slot] = 1'b0;
    want_data_ok++;
  endtask

  task automatic model_data();
    logic [31:0] sum;
    logic [31:0] header;
    bit          slot;
    logic [4:0]  offset;
    sum = ONES;
    for (int i = 0; i < 17; i++) sum = crc_step(sum, model_dword[i]);
    if (~sum != model_dword[17]) begin
      want_pkt_crc++;
      return;
    end
    if (!link_ready) return;
    header = model_dword[0];
    slot = header[29];
    if (slot) expect_far.push_back({2'b10, 2'b00, header[18:14], 5'd0, header[23:19], 5'd0});
    else expect_far.push_back({2'b01, 2'b00, 5'd0, header[18:14], 5'd0, header[23:19]});
    offset = header[28:24] - model_expected[slot][4:0];
    if (offset == 5'd0) begin
      model_commit(slot);
    end else if (!offset[4]) begin
      if (!model_nak_done[slot]) want_nak[slot]++;
      model_nak_done[slot] = 1'b1;
    end else begin
      want_status++;
    end
  endtask

  task automatic model_block(input logic [127:0] data, input bit ctrl, input bit bad);
    if (bad) begin
      model_open = 1'b0;
      return;
    end
    if (ctrl) begin
      model_open = 1'b0;
      if (data[31:30] == 2'b01 && data[7:0] == 8'h00) begin
        model_open = 1'b1;
        model_blocks = 1;
        for (int i = 0; i < 4; i++) model_dword[i] = data[32 * i +: 32];
      end else if (data[31] && data[4:0] == 5'h00) begin
        model_ctrl(data[31:0], data[63:32]);
      end
    end else if (model_open) begin
      for (int i = 0; i < 4; i++) model_dword[4 * model_blocks + i] = data[32 * i +: 32];
      model_blocks++;
      if (model_blocks == 5) begin
        model_open = 1'b0;
        model_data();
        if (model_dword[18][31] && model_dword[18][4:0] == 5'h00) model_ctrl(model_dword[18], model_dword[19]);
      end
    end
  endtask

  task automatic model_flush();
    model_open = 1'b0;
    for (int s = 0; s < 2; s++) begin
      model_expected[s] = 0;
      model_nak_done[s] = 1'b0;
    end
  endtask

  // BLOCK DRIVER
  logic [127:0] queue_data [$];
  bit           queue_ctrl [$];
  bit           queue_bad [$];
  int           gap = 0;
  bit           idle_blocks = 1'b0;
  int           blocks_driven = 0;
  bit           stop_traffic = 1'b0;
  bit           stop_at_stall = 1'b0;
  bit           traffic_busy = 1'b0;

  always @(negedge clk) begin
    rxb_valid = 1'b0;
    if (gap > 0) begin
      gap--;
    end else if (queue_data.size() > 0 && !link_flush) begin
      rxb_data = queue_data.pop_front();
      rxb_ctrl = queue_ctrl.pop_front();
      rxb_bad = queue_bad.pop_front();
      rxb_valid = 1'b1;
      model_block(rxb_data, rxb_ctrl, rxb_bad);
      blocks_driven++;
      gap = $urandom_range(9, 3);
    end else if (idle_blocks && !link_flush && $urandom_range(3, 0) == 0) begin
      rxb_data = '0;
      rxb_ctrl = 1'b1;
      rxb_bad = 1'b0;
      rxb_valid = 1'b1;
      model_block(rxb_data, rxb_ctrl, rxb_bad);
      gap = $urandom_range(9, 3);
    end
  end

  task automatic push_block(input logic [127:0] data, input bit ctrl, input bit bad);
    while (queue_data.size() >= 4) @(negedge clk);
    if (stop_traffic) return;
    queue_data.push_back(data);
    queue_ctrl.push_back(ctrl);
    queue_bad.push_back(bad);
  endtask

  // TOP SIDE OF THE INGRESS PORT
  int ready_percent [0:1];

  always @(negedge clk) begin
    for (int s = 0; s < 2; s++) in_ready[s] = $urandom_range(99, 0) < ready_percent[s];
  end

  // CHECKER
  logic [1:0] ready_seen = 2'b00;
  bit         flush_seen = 1'b0;
  bit         frame_open [0:1];
  bit         cut_owed [0:1];
  bit         nak_heard [0:1];

  always @(posedge clk) begin
    logic [67:0] beat;
    logic [23:0] far;
    logic [2:0]  init;
    if (rst_n) begin
      if ($isunknown({in_valid, in_slot, in_sof, in_eof, in_err, in_half, far_ack_valid, far_ack, far_credit, far_nak,
                      far_init, far_init_seen, far_init_ready, far_init_fresh, far_data_ok, near_expected,
                      near_nak_req, near_status_req, near_credit, st_pkt_crc, st_frame_err})) begin
        fail("control output unknown after reset");
      end
      if (in_valid && $isunknown(in_data)) fail("unknown ingress data");
      if (in_valid) begin
        if (!ready_seen[in_slot]) fail($sformatf("beat of slot %0d without in_ready in the cycle before", in_slot));
        if (cut_owed[in_slot]) begin
          if (!(in_eof && in_err && in_half && !in_sof && in_data == 64'd0)) fail("flush did not end the open frame with an err beat");
          if (st_frame_err) fail("st_frame_err on a flush err beat");
          cut_owed[in_slot] = 1'b0;
          frame_open[in_slot] = 1'b0;
          frames_cut++;
        end else begin
          if (expect_beats[in_slot].size() == 0) begin
            fail($sformatf("unexpected beat on slot %0d", in_slot));
          end else begin
            beat = expect_beats[in_slot].pop_front();
            if ({in_err, in_half, in_eof, in_sof} != beat[67:64]) begin
              fail($sformatf("slot %0d flags err/half/eof/sof %b, expected %b", in_slot, {in_err, in_half, in_eof, in_sof}, beat[67:64]));
            end
            if (in_data[31:0] != beat[31:0] || (!in_half && in_data[63:32] != beat[63:32])) begin
              fail($sformatf("slot %0d data %h, expected %h", in_slot, in_data, beat[63:0]));
            end
            if (st_frame_err != (in_eof && in_err)) fail("st_frame_err does not match the err beat");
            if (in_sof) frame_open[in_slot] = 1'b1;
            if (in_eof) begin
              frame_open[in_slot] = 1'b0;
              frames_delivered[in_slot]++;
              if (in_err) frames_bad++;
            end
          end
        end
      end else if (st_frame_err) begin
        fail("st_frame_err without a beat");
      end

      for (int s = 0; s < 2; s++) begin
        if (near_nak_req[s]) begin
          got_nak[s]++;
          nak_heard[s] = 1'b1;
        end
      end
      if (near_status_req) got_status++;
      if (st_pkt_crc) got_pkt_crc++;
      if (far_data_ok) got_data_ok++;

      if (far_credit_valid != far_ack_valid) fail("far_credit_valid differs from far_ack_valid");
      if (far_ack_valid != 2'b00) begin
        if (expect_far.size() == 0) begin
          fail("unexpected far_ack_valid");
        end else begin
          far = expect_far.pop_front();
          if (far_ack_valid != far[23:22]) fail($sformatf("far_ack_valid %b, expected %b", far_ack_valid, far[23:22]));
          if (far_nak != far[21:20]) fail($sformatf("far_nak %b, expected %b", far_nak, far[21:20]));
          for (int s = 0; s < 2; s++) begin
            if (far[22 + s] && far_ack[5 * s +: 5] != far[5 * s +: 5]) fail($sformatf("far_ack of slot %0d", s));
            if (far[22 + s] && far_credit[5 * s +: 5] != far[10 + 5 * s +: 5]) fail($sformatf("far_credit of slot %0d", s));
          end
        end
      end else if (far_nak != 2'b00) begin
        fail("far_nak without far_ack_valid");
      end
      if (far_init) begin
        if (expect_init.size() == 0) begin
          fail("unexpected far_init");
        end else begin
          init = expect_init.pop_front();
          if ({far_init_seen, far_init_ready, far_init_fresh} != init) fail("far_init flags");
        end
      end

      if (link_flush && !flush_seen) begin
        expect_beats[0].delete();
        expect_beats[1].delete();
        for (int s = 0; s < 2; s++) cut_owed[s] = frame_open[s];
      end
    end
    flush_seen = link_flush;
    ready_seen = in_ready;
  end

  // SENDER
  // Go-back-N on each slot. It spends credit from near_credit and rewinds on
  // near_nak_req or, standing in for the replay timer, when the line is quiet.
  logic [31:0] store_payload [0:1][0:31][0:15];
  logic [3:0]  store_count [0:1][0:31];
  bit          store_sof [0:1][0:31];
  bit          store_eof [0:1][0:31];
  int          sent_new [0:1];
  int          send_next [0:1];
  logic [31:0] frame [0:1][0:262];
  int          frame_length [0:1];
  int          frame_position [0:1];
  int          frames_to_start [0:1];
  int          frames_started [0:1];
  int          new_budget [0:1];
  bit          impair = 1'b0;
  int          length_list [0:1][$];

  task automatic start_frame(input bit slot);
    int          length;
    logic [31:0] sum;
    if (length_list[slot].size() > 0) length = length_list[slot].pop_front();
    else length = $urandom_range(263, 7);
    sum = ONES;
    for (int i = 0; i < length - 1; i++) begin
      frame[slot][i] = $urandom();
      sum = crc_step(sum, frame[slot][i]);
    end
    frame[slot][length - 1] = ~sum;
    if (impair && $urandom_range(9, 0) == 0) frame[slot][length - 1] ^= 32'h00010000;
    frame_length[slot] = length;
    frame_position[slot] = 0;
    frames_to_start[slot]--;
    frames_started[slot]++;
  endtask

  task automatic make_packet(input bit slot);
    int index;
    int count;
    index = sent_new[slot] % 32;
    if (frame_position[slot] == frame_length[slot]) start_frame(slot);
    count = frame_length[slot] - frame_position[slot];
    if (count > 16) count = 16;
    store_sof[slot][index] = frame_position[slot] == 0;
    store_eof[slot][index] = frame_position[slot] + count == frame_length[slot];
    store_count[slot][index] = count - 1;
    for (int i = 0; i < 16; i++) store_payload[slot][index][i] = i < count ? frame[slot][frame_position[slot] + i] : 32'd0;
    frame_position[slot] += count;
    sent_new[slot]++;
    if (new_budget[slot] > 0) new_budget[slot]--;
  endtask

  function automatic logic [31:0] random_ctrl_header(input bit init);
    logic [31:0] header;
    header = $urandom();
    header[31:30] = init ? 2'b11 : 2'b10;
    header[4:0] = 5'd0;
    if (init) header[9:8] = 2'b00;
    else header[7:5] = 3'b000;
    return header;
  endfunction

  task automatic send_ctrl(input bit init);
    logic [31:0] header;
    logic [31:0] crc;
    header = random_ctrl_header(init);
    if (impair && $urandom_range(29, 0) == 0) header[2] = 1'b1;
    crc = ~crc_step(ONES, header);
    if (impair && $urandom_range(9, 0) == 0) crc ^= 32'h80000000;
    push_block({64'd0, crc, header}, 1'b1, 1'b0);
  endtask

  task automatic send_data(input bit slot, input int index, input bit may_impair);
    logic [31:0] dwords [0:19];
    logic [31:0] sum;
    int          fault;
    int          blocks;
    int          bad_block;
    int          corrupt;
    fault = (impair && may_impair) ? $urandom_range(99, 0) : 99;
    dwords[0] = {2'b01, slot, index[4:0], 10'(($urandom())), store_sof[slot][index], store_eof[slot][index],
                 store_count[slot][index], 8'h00};
    if (fault == 0) dwords[0][3] = 1'b1;
    for (int i = 0; i < 16; i++) dwords[1 + i] = store_payload[slot][index][i];
    sum = ONES;
    for (int i = 0; i < 17; i++) sum = crc_step(sum, dwords[i]);
    dwords[17] = ~sum;
    corrupt = 1 + $urandom_range(15, 0);
    if (fault >= 1 && fault <= 4) dwords[corrupt] ^= 32'h00000100;
    if ($urandom_range(1, 0) == 1) begin
      dwords[18] = random_ctrl_header(1'b0);
      dwords[19] = ~crc_step(ONES, dwords[18]);
      if (impair && $urandom_range(9, 0) == 0) dwords[19] ^= 32'h1;
    end else begin
      dwords[18] = 32'd0;
      dwords[19] = 32'd0;
    end
    if (fault >= 5 && fault <= 8) return;
    blocks = (fault >= 9 && fault <= 11) ? $urandom_range(4, 1) : 5;
    bad_block = (fault >= 12 && fault <= 15) ? $urandom_range(4, 0) : 5;
    for (int b = 0; b < blocks; b++) begin
      push_block({dwords[4 * b + 3], dwords[4 * b + 2], dwords[4 * b + 1], dwords[4 * b]}, b == 0, b == bad_block);
    end
    if (fault == 16) push_block({4{$urandom()}}, 1'b0, 1'b0);
  endtask

  function automatic bit may_send_new(input bit slot);
    int outstanding;
    outstanding = (sent_new[slot] - near_credit[5 * slot +: 5]) & 31;
    return outstanding < 16 && new_budget[slot] != 0 &&
           (frame_position[slot] < frame_length[slot] || frames_to_start[slot] > 0);
  endfunction

  task automatic wait_quiet();
    while (queue_data.size() > 0) @(negedge clk);
    repeat (16) @(negedge clk);
  endtask

  task automatic run_traffic();
    bit can [0:1];
    bit slot;
    int idle_rounds;
    idle_rounds = 0;
    forever begin
      if (stop_traffic) break;
      for (int s = 0; s < 2; s++) begin
        if (nak_heard[s]) begin
          nak_heard[s] = 1'b0;
          send_next[s] = model_expected[s];
        end
        can[s] = send_next[s] < sent_new[s] || may_send_new(s);
      end
      if (!can[0] && !can[1]) begin
        wait_quiet();
        if (stop_traffic) break;
        if (stop_at_stall && model_expected[0] == sent_new[0] && model_expected[1] == sent_new[1]) break;
        if (model_expected[0] == sent_new[0] && model_expected[1] == sent_new[1] &&
            (new_budget[0] == 0 || (frames_to_start[0] == 0 && frame_position[0] == frame_length[0])) &&
            (new_budget[1] == 0 || (frames_to_start[1] == 0 && frame_position[1] == frame_length[1]))) break;
        for (int s = 0; s < 2; s++) begin
          if (send_next[s] == sent_new[s] && model_expected[s] < sent_new[s]) send_next[s] = model_expected[s];
        end
        idle_rounds++;
        if (idle_rounds > 2000) begin
          fail("traffic made no progress");
          break;
        end
        continue;
      end
      idle_rounds = 0;
      slot = (can[0] && can[1]) ? 1'($urandom_range(1, 0)) : can[1];
      if (impair && $urandom_range(19, 0) == 0) send_ctrl(1'b0);
      if (impair && model_expected[slot] > 0 && $urandom_range(29, 0) == 0) begin
        send_data(slot, (model_expected[slot] - $urandom_range(model_expected[slot] < 8 ? model_expected[slot] : 8, 1)) % 32, 1'b0);
      end
      if (send_next[slot] == sent_new[slot]) make_packet(slot);
      send_data(slot, send_next[slot] % 32, 1'b1);
      send_next[slot]++;
    end
  endtask

  task automatic sender_flush();
    for (int s = 0; s < 2; s++) begin
      sent_new[s] = 0;
      send_next[s] = 0;
      frame_position[s] = frame_length[s];
      frames_to_start[s] = 0;
      new_budget[s] = -1;
    end
  endtask

  task automatic plan(input int frames0, input int frames1);
    frames_to_start[0] = frames0;
    frames_to_start[1] = frames1;
    new_budget[0] = -1;
    new_budget[1] = -1;
  endtask

  // CHECKPOINTS
  task automatic wait_delivered();
    int cycles;
    cycles = 0;
    while ((expect_beats[0].size() > 0 && ready_percent[0] > 0) || (expect_beats[1].size() > 0 && ready_percent[1] > 0)) begin
      @(negedge clk);
      cycles++;
      if (cycles > 20000) begin
        fail("beats not delivered");
        break;
      end
    end
    repeat (8) @(negedge clk);
  endtask

  task automatic check_counts(input string phase);
    for (int s = 0; s < 2; s++) begin
      if (got_nak[s] != want_nak[s]) fail($sformatf("%s: %0d NAK requests on slot %0d, expected %0d", phase, got_nak[s], s, want_nak[s]));
      if (near_expected[5 * s +: 5] != model_expected[s][4:0]) fail($sformatf("%s: near_expected of slot %0d", phase, s));
    end
    if (got_status != want_status) fail($sformatf("%s: %0d STATUS requests, expected %0d", phase, got_status, want_status));
    if (got_pkt_crc != want_pkt_crc) fail($sformatf("%s: %0d packet CRC errors, expected %0d", phase, got_pkt_crc, want_pkt_crc));
    if (got_data_ok != want_data_ok) fail($sformatf("%s: %0d packets accepted, expected %0d", phase, got_data_ok, want_data_ok));
    if (expect_far.size() != 0) fail($sformatf("%s: %0d far totals missing", phase, expect_far.size()));
    if (expect_init.size() != 0) fail($sformatf("%s: %0d INIT reports missing", phase, expect_init.size()));
    $display("%s: delivered %0d + %0d frames (%0d bad, %0d cut), accepted %0d packets, %0d NAK, %0d STATUS, %0d CRC errors",
             phase, frames_delivered[0], frames_delivered[1], frames_bad, frames_cut, got_data_ok,
             got_nak[0] + got_nak[1], got_status, got_pkt_crc);
  endtask

  task automatic check_drained(input string phase);
    for (int s = 0; s < 2; s++) begin
      if (near_credit[5 * s +: 5] != model_expected[s][4:0]) fail($sformatf("%s: near_credit of slot %0d", phase, s));
    end
    if (expect_beats[0].size() != 0 || expect_beats[1].size() != 0) fail($sformatf("%s: beats left undelivered", phase));
  endtask

  task automatic flush(input int cycles);
    link_flush = 1'b1;
    link_ready = 1'b0;
    queue_data.delete();
    queue_ctrl.delete();
    queue_bad.delete();
    model_flush();
    sender_flush();
    repeat (cycles) @(negedge clk);
    link_flush = 1'b0;
    repeat (4) @(negedge clk);
    if (near_expected != 10'd0 || near_credit != 10'd0) fail("flush left expected or credit totals");
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] check;
    for (int s = 0; s < 2; s++) begin
      model_expected[s] = 0;
      model_nak_done[s] = 1'b0;
      want_nak[s] = 0;
      got_nak[s] = 0;
      frames_delivered[s] = 0;
      frame_open[s] = 1'b0;
      cut_owed[s] = 1'b0;
      nak_heard[s] = 1'b0;
      ready_percent[s] = 100;
      frame_length[s] = 0;
      frame_position[s] = 0;
      frames_started[s] = 0;
    end
    sender_flush();

    // CRC-32/BZIP2 of the ASCII string 12345678
    check = ~crc_step(crc_step(ONES, 32'h31323334), 32'h35363738);
    if (check != 32'hB61C3D04) fail("testbench CRC function");

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Link not ready: INIT is reported, DATA and STATUS are discarded
    send_ctrl(1'b1);
    send_ctrl(1'b0);
    plan(1, 1);
    length_list[0] = '{40};
    length_list[1] = '{9};
    run_traffic_unready();
    send_ctrl(1'b1);
    wait_quiet();
    check_counts("not ready");

    // Every length class, clean line, slots interleaved
    link_ready = 1'b1;
    idle_blocks = 1'b1;
    length_list[0] = '{7, 8, 15, 16, 17, 31, 32, 33, 34, 48};
    length_list[1] = '{127, 128, 129, 262, 263, 263, 262, 9, 10, 18};
    plan(10, 10);
    run_traffic();
    wait_delivered();
    check_counts("clean");
    check_drained("clean");

    // Line faults, duplicates and back-pressure
    impair = 1'b1;
    ready_percent[0] = 60;
    ready_percent[1] = 85;
    plan(40, 40);
    run_traffic();
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    wait_delivered();
    check_counts("faults");
    check_drained("faults");

    // Slot 0 stalled until its buffer fills and credit stops the sender
    ready_percent[0] = 0;
    plan(6, 6);
    new_budget[0] = 40;
    stop_at_stall = 1'b1;
    run_traffic();
    stop_at_stall = 1'b0;
    if (((sent_new[0] - near_credit[4:0]) & 31) != 16) fail("slot 0 did not fill its 16 receive slots");
    ready_percent[0] = 100;
    plan(6, 0);
    run_traffic();
    wait_delivered();
    check_counts("stall");
    check_drained("stall");

    // Flush with a frame open at the port on slot 0 and buffered beats on slot 1
    impair = 1'b0;
    ready_percent[1] = 0;
    length_list[0] = '{263};
    length_list[1] = '{40};
    plan(1, 1);
    new_budget[0] = 3;
    new_budget[1] = 3;
    run_traffic();
    wait_delivered();
    if (!frame_open[0]) fail("slot 0 frame not open before the flush");
    flush(3);
    ready_percent[1] = 100;
    repeat (20) @(negedge clk);
    if (cut_owed[0] || cut_owed[1]) fail("err beat missing after the flush");
    check_counts("flush open frame");

    // Flush with both frames open and slot 1 not ready
    link_ready = 1'b1;
    length_list[0] = '{100};
    length_list[1] = '{200};
    plan(1, 1);
    new_budget[0] = 2;
    new_budget[1] = 2;
    run_traffic();
    wait_delivered();
    ready_percent[1] = 0;
    repeat (4) @(negedge clk);
    flush(10);
    if (!cut_owed[1]) fail("slot 1 err beat sent while not ready");
    ready_percent[1] = 100;
    repeat (20) @(negedge clk);
    if (cut_owed[0] || cut_owed[1]) fail("err beat missing after the second flush");
    check_counts("flush two frames");

    // Traffic after the flush, a flush in mid-packet, and traffic again
    link_ready = 1'b1;
    impair = 1'b1;
    ready_percent[0] = 80;
    ready_percent[1] = 80;
    plan(8, 8);
    run_traffic();
    plan(2, 2);
    fork
      begin
        traffic_busy = 1'b1;
        run_traffic();
        traffic_busy = 1'b0;
      end
    join_none
    while (!(model_open && model_blocks == 2)) @(negedge clk);
    stop_traffic = 1'b1;
    flush(2);
    while (traffic_busy) @(negedge clk);
    stop_traffic = 1'b0;
    sender_flush();
    link_ready = 1'b1;
    plan(8, 8);
    run_traffic();
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    wait_delivered();
    check_counts("after flush");
    check_drained("after flush");

    if (frames_delivered[0] + frames_delivered[1] < 100) fail("too few frames delivered");
    if (errors == 0) $display("PASS tb_link_rx: %0d blocks", blocks_driven);
    else $fatal(1, "FAIL tb_link_rx: %0d errors", errors);
    $finish;
  end

  task automatic run_traffic_unready();
    make_packet(1'b0);
    send_data(1'b0, 0, 1'b0);
    make_packet(1'b1);
    send_data(1'b1, 0, 1'b0);
    sender_flush();
  endtask

  // WATCHDOG
  initial begin
    #50ms;
    $fatal(1, "FAIL tb_link_rx: timeout");
  end

endmodule
