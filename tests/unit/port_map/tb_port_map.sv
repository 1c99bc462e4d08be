// Unit testbench of the port map, with transport and lane models and a frame scoreboard.
module tb_port_map;

  parameter LANES = 8;
  localparam N = 2 * LANES;

  // DUT PORTS
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 scan_en = 1'b0;
  logic [255:0]         tp_eg_data = '0;
  logic [15:0]          tp_eg_conn = '0;
  logic [3:0]           tp_eg_sof = '0;
  logic [3:0]           tp_eg_eof = '0;
  logic [3:0]           tp_eg_half = '0;
  logic [3:0]           tp_eg_valid = '0;
  wire  [3:0]           tp_eg_ready;
  wire  [63:0]          tp_eg_credit;
  wire  [255:0]         tp_in_data;
  wire  [15:0]          tp_in_conn;
  wire  [3:0]           tp_in_sof;
  wire  [3:0]           tp_in_eof;
  wire  [3:0]           tp_in_half;
  wire  [3:0]           tp_in_err;
  wire  [3:0]           tp_in_valid;
  logic [3:0]           tp_in_ready = '0;
  wire  [64*LANES-1:0]  eg_data;
  wire  [LANES-1:0]     eg_slot;
  wire  [LANES-1:0]     eg_sof;
  wire  [LANES-1:0]     eg_eof;
  wire  [LANES-1:0]     eg_half;
  wire  [LANES-1:0]     eg_valid;
  logic [N-1:0]         eg_credit = '0;
  logic [64*LANES-1:0]  in_data = '0;
  logic [LANES-1:0]     in_slot = '0;
  logic [LANES-1:0]     in_sof = '0;
  logic [LANES-1:0]     in_eof = '0;
  logic [LANES-1:0]     in_err = '0;
  logic [LANES-1:0]     in_half = '0;
  logic [LANES-1:0]     in_valid = '0;
  wire  [N-1:0]         in_ready;
  logic                 cfg_loaded = 1'b0;
  logic [N-1:0]         cfg_conn_enable = '0;
  logic [2*N-1:0]       cfg_conn_channel = '0;
  logic [2*N-1:0]       cfg_conn_width = '0;
  wire  [N-1:0]         conn_enable;
  wire  [N-1:0]         conn_idle;
  wire  [2*N-1:0]       conn_channel;
  wire  [2*N-1:0]       conn_width;

  port_map #(
    .LANES (LANES)
  ) dut (
    .core_clk         (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tp_eg_data       (tp_eg_data),
    .tp_eg_conn       (tp_eg_conn),
    .tp_eg_sof        (tp_eg_sof),
    .tp_eg_eof        (tp_eg_eof),
    .tp_eg_half       (tp_eg_half),
    .tp_eg_valid      (tp_eg_valid),
    .tp_eg_ready      (tp_eg_ready),
    .tp_eg_credit     (tp_eg_credit),
    .tp_in_data       (tp_in_data),
    .tp_in_conn       (tp_in_conn),
    .tp_in_sof        (tp_in_sof),
    .tp_in_eof        (tp_in_eof),
    .tp_in_half       (tp_in_half),
    .tp_in_err        (tp_in_err),
    .tp_in_valid      (tp_in_valid),
    .tp_in_ready      (tp_in_ready),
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

  always #5 clk = ~clk;

  // SCOREBOARD STATE
  typedef struct {
    int conn;        // number on the transport
    int beats;
    bit half;
    bit err;
    bit discard;     // egress: expected to be dropped by the port map
    int first_lane;  // lanes that may carry it, first_lane up to first_lane+lanes-1, slot conn%2
    int lanes;
    int source;      // ingress: lane-slot it comes from
    int channel;     // ingress: channel it must leave on
    int moved_channel; // ingress: channel and number of the route that a change may bring, or -1
    int moved_conn;
    int got_channel; // ingress: channel and number of its first beat
    int got_conn;
    bit received;
    int lane;        // egress: lane that took it
  } frame_t;

  typedef struct {
    logic [63:0] data;
    logic [3:0]  conn;
    bit          sof;
    bit          eof;
    bit          half;
    bit          err;
    bit          slot_start;
  } beat_t;

  frame_t eg_frames[int];
  frame_t in_frames[int];
  int     next_id = 1;
  int     errors = 0;
  longint cycle = 0;

  // Transport
  beat_t  eg_queue[4][$];
  bit     eg_spent[4];
  int     eg_gap = 0;                // percent of cycles that hold egress valid low
  int     in_stall = 0;              // percent of cycles that hold ingress ready low
  int     credits[16];
  int     pool[16];
  int     credit_channel[16];        // channel on which credits of a number must come
  int     credit_count[4][16];
  bit     in_held_valid[4];
  logic [71:0] in_held_beat[4];

  // Lanes
  int     used[N];
  int     release_queue[16][$];
  bit     hold[N];
  int     held[N];
  int     rx_id[N];
  int     rx_index[N];
  bit     rx_open[N];
  int     rx_last[N];
  int     release_min = 3;
  int     release_span = 20;
  beat_t  in_queue[16][$];        // sized for the largest block, to suit every simulator
  bit     in_prefer[LANES];
  int     in_gap = 0;                // percent of cycles a lane holds ingress back
  int     eg_beats[LANES];
  int     slot_beats[N];

  // Ingress sink
  int     number_id[16];
  int     number_index[16];
  bit     number_open[16];
  int     source_last[N];
  int     in_count[4][16];
  int     in_order[$];             // numbers of the beats taken on channel 0

  task automatic fail(input string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors = errors + 1;
  endtask

  function automatic logic [63:0] beat_data(input int id, input int index);
    logic [31:0] pattern;
    pattern = id * 32'h9E3779B1 ^ index * 32'h85EBCA6B;
    return {id[23:0], index[7:0], pattern};
  endfunction

  // FRAME SOURCES
  task automatic send_frame(input int channel, input int conn, input int beats, input bit half, input bit discard, output int id);
    frame_t frame;
    beat_t  beat;
    int     leader_lanes;
    id = next_id;
    next_id = next_id + 1;
    leader_lanes = (conn < N) ? (1 << conn_width[2*conn +: 2]) : 1;
    frame.conn = conn;
    frame.beats = beats;
    frame.half = half;
    frame.err = 1'b0;
    frame.discard = discard;
    frame.first_lane = conn / 2;
    frame.lanes = leader_lanes;
    frame.source = -1;
    frame.channel = channel;
    frame.moved_channel = -1;
    frame.moved_conn = -1;
    frame.received = 1'b0;
    frame.lane = -1;
    eg_frames[id] = frame;
    for (int index = 0; index < beats; index++) begin
      beat.data = beat_data(id, index);
      beat.conn = conn;
      beat.sof = index == 0;
      beat.eof = index == beats - 1;
      beat.half = beat.eof && half;
      beat.err = 1'b0;
      beat.slot_start = index % 8 == 0;
      eg_queue[channel].push_back(beat);
    end
  endtask

  task automatic lane_frame(input int source, input int tag, input int channel, input int beats, input bit half, input bit err);
    moving_frame(source, tag, channel, -1, -1, beats, half, err);
  endtask

  // A frame that may leave on either route while a change of the table is pending
  task automatic moving_frame(input int source, input int tag, input int channel, input int moved_tag, input int moved_channel, input int beats, input bit half, input bit err);
    frame_t frame;
    beat_t  beat;
    int     id;
    id = next_id;
    next_id = next_id + 1;
    frame.conn = tag;
    frame.beats = beats;
    frame.half = half;
    frame.err = err;
    frame.discard = 1'b0;
    frame.first_lane = source / 2;
    frame.lanes = 1;
    frame.source = source;
    frame.channel = channel;
    frame.moved_channel = moved_channel;
    frame.moved_conn = moved_tag;
    frame.received = 1'b0;
    frame.lane = -1;
    in_frames[id] = frame;
    for (int index = 0; index < beats; index++) begin
      beat.data = beat_data(id, index);
      beat.conn = tag;
      beat.sof = index == 0;
      beat.eof = index == beats - 1;
      beat.half = beat.eof && half;
      beat.err = beat.eof && err;
      beat.slot_start = 1'b0;
      in_queue[source].push_back(beat);
    end
  endtask

  // MODELS
  // All models sample the DUT before the edge and drive with nonblocking assignments.
  always @(posedge clk) begin
    int lane_slot;
    int id;
    int index;
    int number;
    frame_t frame;
    logic [71:0] seen;

    cycle <= cycle + 1;

    if (!rst_n) begin
      tp_eg_valid <= '0;
      in_valid <= '0;
      eg_credit <= '0;
    end else begin

      // Transport egress: take, then offer the next beat once its credit is spent
      for (int c = 0; c < 4; c++) begin
        if (tp_eg_valid[c] && tp_eg_ready[c]) begin
          void'(eg_queue[c].pop_front());
          eg_spent[c] = 1'b0;
        end
        if (eg_queue[c].size() != 0 && (tp_eg_valid[c] && !tp_eg_ready[c] || $urandom_range(99) >= eg_gap)) begin
          if (eg_queue[c][0].slot_start && !eg_spent[c]) begin
            if (credits[eg_queue[c][0].conn] > 0) begin
              credits[eg_queue[c][0].conn]--;
              eg_spent[c] = 1'b1;
            end
          end
          if (!eg_queue[c][0].slot_start || eg_spent[c]) begin
            tp_eg_valid[c] <= 1'b1;
            tp_eg_data[64*c +: 64] <= eg_queue[c][0].data;
            tp_eg_conn[4*c +: 4] <= eg_queue[c][0].conn;
            tp_eg_sof[c] <= eg_queue[c][0].sof;
            tp_eg_eof[c] <= eg_queue[c][0].eof;
            tp_eg_half[c] <= eg_queue[c][0].half;
          end else begin
            tp_eg_valid[c] <= 1'b0;
          end
        end else begin
          tp_eg_valid[c] <= 1'b0;
        end
      end

      // Credit returns
      for (int c = 0; c < 4; c++) begin
        for (int n = 0; n < 16; n++) begin
          if (tp_eg_credit[16*c+n]) begin
            credit_count[c][n]++;
            credits[n]++;
            if (credit_channel[n] != c) begin
              fail($sformatf("credit of number %0d on channel %0d, expected %0d", n, c, credit_channel[n]));
            end
            if (credits[n] > pool[n]) begin
              fail($sformatf("number %0d holds %0d credits, more than its %0d", n, credits[n], pool[n]));
            end
          end
        end
      end

      // Lane egress: check every beat, count slots, free them later
      for (int l = 0; l < LANES; l++) begin
        if (eg_valid[l]) begin
          eg_beats[l]++;
          lane_slot = 2 * l + eg_slot[l];
          slot_beats[lane_slot]++;
          id = eg_data[64*l+40 +: 24];
          index = eg_data[64*l+32 +: 8];
          if (!eg_frames.exists(id)) begin
            fail($sformatf("lane %0d got a beat of unknown frame %0d", l, id));
          end else begin
            frame = eg_frames[id];
            if (frame.discard) begin
              fail($sformatf("frame %0d of number %0d should have been discarded", id, frame.conn));
            end
            if (lane_slot % 2 != frame.conn % 2 || l < frame.first_lane || l >= frame.first_lane + frame.lanes) begin
              fail($sformatf("frame %0d of number %0d reached lane %0d slot %0d", id, frame.conn, l, eg_slot[l]));
            end
            if (eg_data[64*l +: 64] !== beat_data(id, index)) begin
              fail($sformatf("frame %0d beat %0d data wrong on lane %0d", id, index, l));
            end
            if (eg_sof[l] !== (index == 0) || eg_eof[l] !== (index == frame.beats - 1) || eg_half[l] !== (index == frame.beats - 1 && frame.half)) begin
              fail($sformatf("frame %0d beat %0d flags wrong on lane %0d", id, index, l));
            end
            if (index == 0) begin
              if (rx_open[lane_slot]) begin
                fail($sformatf("frame %0d starts inside frame %0d on lane-slot %0d", id, rx_id[lane_slot], lane_slot));
              end
              if (id <= rx_last[lane_slot]) begin
                fail($sformatf("frame %0d after frame %0d on lane-slot %0d", id, rx_last[lane_slot], lane_slot));
              end
              rx_open[lane_slot] = 1'b1;
              rx_id[lane_slot] = id;
              rx_last[lane_slot] = id;
              eg_frames[id].lane = l;
            end else if (!rx_open[lane_slot] || rx_id[lane_slot] != id || rx_index[lane_slot] + 1 != index) begin
              fail($sformatf("frame %0d beat %0d out of order on lane-slot %0d", id, index, lane_slot));
            end
            rx_index[lane_slot] = index;
            if (index % 8 == 0) begin
              used[lane_slot]++;
              if (used[lane_slot] > 16) begin
                fail($sformatf("lane-slot %0d holds %0d slots", lane_slot, used[lane_slot]));
              end
            end
            if (index % 8 == 7 || index == frame.beats - 1) begin
              if (hold[lane_slot]) begin
                held[lane_slot]++;
              end else begin
                release_queue[lane_slot].push_back(int'(cycle) + release_min + $urandom_range(release_span));
              end
            end
            if (index == frame.beats - 1) begin
              rx_open[lane_slot] = 1'b0;
              eg_frames[id].received = 1'b1;
            end
          end
        end
      end

      for (int k = 0; k < N; k++) begin
        if (release_queue[k].size() != 0 && release_queue[k][0] <= cycle) begin
          void'(release_queue[k].pop_front());
          used[k]--;
          eg_credit[k] <= 1'b1;
        end else begin
          eg_credit[k] <= 1'b0;
        end
      end

      // Lane ingress: a beat of slot s only after in_ready[s] was seen high
      for (int l = 0; l < LANES; l++) begin
        bit offer0;
        bit offer1;
        int s;
        offer0 = in_queue[2*l].size() != 0 && in_ready[2*l];
        offer1 = in_queue[2*l+1].size() != 0 && in_ready[2*l+1];
        if ((offer0 || offer1) && $urandom_range(99) >= in_gap) begin
          s = (offer0 && offer1) ? in_prefer[l] : offer1;
          in_prefer[l] = !s;
          in_valid[l] <= 1'b1;
          in_slot[l] <= s;
          in_data[64*l +: 64] <= in_queue[2*l+s][0].data;
          in_sof[l] <= in_queue[2*l+s][0].sof;
          in_eof[l] <= in_queue[2*l+s][0].eof;
          in_half[l] <= in_queue[2*l+s][0].half;
          in_err[l] <= in_queue[2*l+s][0].err;
          void'(in_queue[2*l+s].pop_front());
        end else begin
          in_valid[l] <= 1'b0;
        end
      end

      // Transport ingress: check tag, channel, order and whole frames per number
      for (int c = 0; c < 4; c++) begin
        seen = {tp_in_conn[4*c +: 4], tp_in_half[c], tp_in_err[c], tp_in_eof[c], tp_in_sof[c], tp_in_data[64*c +: 64]};
        if (in_held_valid[c] && (!tp_in_valid[c] || seen !== in_held_beat[c])) begin
          fail($sformatf("ingress channel %0d changed a beat that was not taken", c));
        end
        in_held_valid[c] = tp_in_valid[c] && !tp_in_ready[c];
        in_held_beat[c] = seen;
        if (tp_in_valid[c] && tp_in_ready[c]) begin
          id = tp_in_data[64*c+40 +: 24];
          index = tp_in_data[64*c+32 +: 8];
          number = tp_in_conn[4*c +: 4];
          in_count[c][number]++;
          if (c == 0) begin
            in_order.push_back(number);
          end
          if (!in_frames.exists(id)) begin
            fail($sformatf("channel %0d gave a beat of unknown frame %0d", c, id));
          end else begin
            frame = in_frames[id];
            if ((frame.channel != c || frame.conn != number) && (frame.moved_channel != c || frame.moved_conn != number)) begin
              fail($sformatf("frame %0d from lane-slot %0d came on channel %0d as %0d, expected %0d as %0d", id, frame.source, c, number, frame.channel, frame.conn));
            end
            if (index == 0) begin
              in_frames[id].got_channel = c;
              in_frames[id].got_conn = number;
            end else if (frame.got_channel != c || frame.got_conn != number) begin
              fail($sformatf("frame %0d beat %0d came on channel %0d as %0d, its first beat on channel %0d as %0d", id, index, c, number, frame.got_channel, frame.got_conn));
            end
            if (tp_in_data[64*c +: 64] !== beat_data(id, index)) begin
              fail($sformatf("ingress frame %0d beat %0d data wrong", id, index));
            end
            if (tp_in_sof[c] !== (index == 0) || tp_in_eof[c] !== (index == frame.beats - 1) || tp_in_half[c] !== (index == frame.beats - 1 && frame.half) || tp_in_err[c] !== (index == frame.beats - 1 && frame.err)) begin
              fail($sformatf("ingress frame %0d beat %0d flags wrong", id, index));
            end
            if (index == 0) begin
              if (number_open[number]) begin
                fail($sformatf("frame %0d of number %0d starts inside frame %0d", id, number, number_id[number]));
              end
              if (id <= source_last[frame.source]) begin
                fail($sformatf("ingress frame %0d after frame %0d of lane-slot %0d", id, source_last[frame.source], frame.source));
              end
              source_last[frame.source] = id;
              number_open[number] = 1'b1;
              number_id[number] = id;
            end else if (!number_open[number] || number_id[number] != id || number_index[number] + 1 != index) begin
              fail($sformatf("ingress frame %0d beat %0d out of order for number %0d", id, index, number));
            end
            number_index[number] = index;
            if (index == frame.beats - 1) begin
              number_open[number] = 1'b0;
              in_frames[id].received = 1'b1;
            end
          end
        end
        tp_in_ready[c] <= $urandom_range(99) >= in_stall;
      end
    end
  end

  // No control output is unknown once reset has been applied
  always @(posedge clk) begin
    if (cycle > 2 && $isunknown({tp_eg_ready, tp_eg_credit, tp_in_conn, tp_in_sof, tp_in_eof, tp_in_half, tp_in_err, tp_in_valid, eg_slot, eg_sof, eg_eof, eg_half, eg_valid, in_ready, conn_enable, conn_idle, conn_channel, conn_width})) begin
      fail("a control output is unknown");
    end
  end

  // Table changes only in the first of three cycles in which no egress port is ready
  logic [2*N-1:0] channel_before;
  logic [2*N-1:0] width_before;
  logic [3:0]     ready_before;
  logic           reset_before = 1'b1;
  bit             paused_next = 1'b0;

  always @(posedge clk) begin
    if (rst_n && !reset_before && (conn_channel != channel_before || conn_width != width_before)) begin
      if (ready_before != 4'd0) begin
        fail($sformatf("a channel or width change was applied with egress ready %b", ready_before));
      end
      if (tp_eg_ready != 4'd0) begin
        fail($sformatf("egress ready %b in the cycle after a channel or width change", tp_eg_ready));
      end
    end
    if (rst_n && paused_next && tp_eg_ready != 4'd0) begin
      fail($sformatf("egress ready %b two cycles after a channel or width change", tp_eg_ready));
    end
    paused_next <= rst_n && !reset_before && (conn_channel != channel_before || conn_width != width_before);
    channel_before <= conn_channel;
    width_before <= conn_width;
    ready_before <= tp_eg_ready;
    reset_before <= !rst_n;
  end

  // TEST HELPERS
  task automatic step(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic configure(input int conn, input bit enable, input int channel, input int width);
    cfg_conn_enable[conn] = enable;
    cfg_conn_channel[2*conn +: 2] = channel;
    cfg_conn_width[2*conn +: 2] = width;
  endtask

  // Leader of each number under the applied widths, as the transport sees the table
  function automatic int leader_of(input int conn);
    int lead;
    lead = conn;
    for (int head = 0; head < LANES; head++) begin
      int size;
      size = 1 << conn_width[2*(2*head + conn%2) +: 2];
      if (lead == conn && head % size == 0 && head + size <= LANES && conn/2 >= head && conn/2 < head + size) begin
        lead = 2*head + conn%2;
      end
    end
    return lead;
  endfunction

  // The transport holds the pooled credits of every number once the table is applied
  task automatic take_table();
    for (int n = 0; n < 16; n++) begin
      credit_channel[n] = (n < N) ? conn_channel[2*n +: 2] : -1;
      pool[n] = 16;
      if (n < N && leader_of(n) == n) begin
        pool[n] = 16 << conn_width[2*n +: 2];
        if ((n/2) % (1 << conn_width[2*n +: 2]) != 0 || n/2 + (1 << conn_width[2*n +: 2]) > LANES) begin
          pool[n] = 16;
        end
      end
      credits[n] = pool[n];
    end
  endtask

  task automatic take_channels();
    for (int n = 0; n < N; n++) begin
      credit_channel[n] = conn_channel[2*n +: 2];
    end
  endtask

  task automatic wait_until_applied(input int limit);
    int waited;
    waited = 0;
    while (waited < limit && !(conn_enable == (cfg_conn_enable & applied_mask()) && conn_channel == cfg_conn_channel && conn_width == cfg_conn_width)) begin
      step(1);
      waited++;
    end
    if (waited >= limit) begin
      fail("table not applied in time");
    end
    step(4);
  endtask

  function automatic logic [N-1:0] applied_mask();
    logic [N-1:0] mask;
    for (int n = 0; n < N; n++) begin
      mask[n] = leader_of(n) == n;
    end
    return mask;
  endfunction

  // Quiet means nothing queued or on a wire, and every number idle, for four cycles running
  task automatic drain(input int limit);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 4 && waited < limit) begin
      step(1);
      waited++;
      quiet++;
      for (int c = 0; c < 4; c++) begin
        if (eg_queue[c].size() != 0) begin
          quiet = 0;
        end
      end
      for (int k = 0; k < N; k++) begin
        if (in_queue[k].size() != 0 || release_queue[k].size() != 0) begin
          quiet = 0;
        end
      end
      if (conn_idle != {N{1'b1}} || in_valid != '0 || tp_eg_valid != '0 || eg_credit != '0) begin
        quiet = 0;
      end
    end
    if (quiet < 4) begin
      fail("traffic did not drain");
    end
  endtask

  task automatic check_complete(input string phase);
    int missing;
    missing = 0;
    foreach (eg_frames[key]) begin
      if (!eg_frames[key].discard && !eg_frames[key].received) begin
        missing++;
      end
    end
    foreach (in_frames[key]) begin
      if (!in_frames[key].received) begin
        missing++;
      end
    end
    if (missing != 0) begin
      fail($sformatf("%s: %0d frames missing", phase, missing));
    end
    for (int n = 0; n < 16; n++) begin
      if (credits[n] != pool[n]) begin
        fail($sformatf("%s: number %0d holds %0d credits at rest, expected %0d", phase, n, credits[n], pool[n]));
      end
    end
    for (int k = 0; k < N; k++) begin
      if (used[k] != 0) begin
        fail($sformatf("%s: lane-slot %0d still holds %0d slots", phase, k, used[k]));
      end
    end
    $display("%s: %0d egress and %0d ingress frames checked, %0d errors so far", phase, eg_frames.size(), in_frames.size(), errors);
    eg_frames.delete();
    in_frames.delete();
  endtask

  task automatic clear_counts();
    for (int c = 0; c < 4; c++) begin
      for (int n = 0; n < 16; n++) begin
        credit_count[c][n] = 0;
        in_count[c][n] = 0;
      end
    end
  endtask

  task automatic release_held(input int lane_slot, input int count);
    for (int i = 0; i < count; i++) begin
      release_queue[lane_slot].push_back(int'(cycle) + 1 + i);
    end
    held[lane_slot] = held[lane_slot] - count;
  endtask

  task automatic reset_models();
    for (int c = 0; c < 4; c++) begin
      eg_queue[c].delete();
      eg_spent[c] = 1'b0;
      in_held_valid[c] = 1'b0;
    end
    for (int k = 0; k < N; k++) begin
      used[k] = 0;
      release_queue[k].delete();
      hold[k] = 1'b0;
      held[k] = 0;
      rx_open[k] = 1'b0;
      rx_last[k] = 0;
      in_queue[k].delete();
      source_last[k] = 0;
    end
    for (int n = 0; n < 16; n++) begin
      number_open[n] = 1'b0;
    end
    eg_frames.delete();
    in_frames.delete();
  endtask

  // Leader of a number under the requested widths
  function automatic int requested_leader_of(input int conn);
    int lead;
    lead = conn;
    for (int head = 0; head < LANES; head++) begin
      int size;
      size = 1 << cfg_conn_width[2*(2*head + conn%2) +: 2];
      if (lead == conn && head % size == 0 && head + size <= LANES && conn/2 >= head && conn/2 < head + size) begin
        lead = 2*head + conn%2;
      end
    end
    return lead;
  endfunction

  function automatic bit table_applied();
    return conn_enable == (cfg_conn_enable & applied_mask()) && conn_channel == cfg_conn_channel && conn_width == cfg_conn_width;
  endfunction

  // Frames keep arriving on the given lane-slots, one at a time with random gaps, until the
  // requested table is applied or for 1,000 cycles, and may leave on the old route or on the
  // requested one. The change needs a gap in the traffic, so the feed stops after that.
  task automatic feed_until_applied(input logic [N-1:0] sources, input int percent, input int limit);
    int waited;
    int lead;
    int next_lead;
    waited = 0;
    while (!table_applied() && waited < limit) begin
      for (int k = 0; k < N; k++) begin
        if (sources[k] && waited < 1000 && in_queue[k].size() == 0 && $urandom_range(99) < percent) begin
          lead = leader_of(k);
          next_lead = requested_leader_of(k);
          moving_frame(k, lead, conn_channel[2*lead +: 2], next_lead, cfg_conn_channel[2*next_lead +: 2], 4 + $urandom_range(1), 1'b0, 1'b0);
        end
      end
      step(1);
      waited++;
    end
    if (waited >= limit) begin
      fail("table not applied in time under ingress traffic");
    end
    step(4);
    for (int k = 0; k < N; k++) begin
      if (sources[k]) begin
        lane_frame(k, leader_of(k), conn_channel[2*leader_of(k) +: 2], 4 + $urandom_range(1), 1'b0, 1'b0);
      end
    end
  endtask

  // Random frames on every enabled leader, both ways
  task automatic random_traffic(input int frames_per_conn);
    int id;
    for (int round = 0; round < frames_per_conn; round++) begin
      for (int n = 0; n < N; n++) begin
        if (conn_enable[n]) begin
          send_frame(conn_channel[2*n +: 2], n, 1 + $urandom_range(34), $urandom_range(1), 1'b0, id);
        end
        lane_frame(n, leader_of(n), conn_channel[2*leader_of(n) +: 2], 1 + $urandom_range(20), $urandom_range(1), $urandom_range(3) == 0);
      end
    end
  endtask

  // TESTS
  int id;
  int expected_lane;
  int free_model[LANES];
  int waited;
  int low_cycles;

  initial begin
    reset_models();
    take_table();

    // Reset, then no transfer before the table is taken
    step(5);
    rst_n = 1'b1;
    for (int n = 0; n < N; n++) begin
      configure(n, 1'b1, n % 4, 0);
    end
    step(30);
    if (tp_eg_ready != 4'd0 || tp_in_valid != 4'd0) begin
      fail("a port is open before the table is loaded");
    end
    cfg_loaded = 1'b1;
    waited = 0;
    while (tp_eg_ready != 4'hF && waited < 40) begin
      step(1);
      waited++;
    end
    if (tp_eg_ready != 4'hF) begin
      fail("egress ready did not rise after the table was loaded");
    end
    if (conn_enable != {N{1'b1}} || conn_channel != cfg_conn_channel) begin
      fail("egress ready rose before the table was applied");
    end
    take_table();

    // Random traffic on every connection, both ways, with stalls everywhere
    eg_gap = 20;
    in_gap = 20;
    in_stall = 30;
    random_traffic(12);
    drain(20000);
    check_complete("random");

    // Two channels at full rate into both slots of lane 2
    eg_gap = 0;
    in_stall = 0;
    release_min = 2;
    release_span = 4;
    configure(4, 1'b1, 0, 0);
    configure(5, 1'b1, 1, 0);
    wait_until_applied(200);
    drain(2000);
    take_table();
    for (int i = 0; i < 40; i++) begin
      send_frame(0, 4, 16, 1'b0, 1'b0, id);
      send_frame(1, 5, 16, 1'b0, 1'b0, id);
    end
    step(40);
    eg_beats[2] = 0;
    slot_beats[4] = 0;
    slot_beats[5] = 0;
    step(400);
    if (eg_beats[2] < 396 || slot_beats[4] < 190 || slot_beats[5] < 190) begin
      fail($sformatf("lane 2 took %0d and %0d beats of its slots in 400 cycles from two channels", slot_beats[4], slot_beats[5]));
    end
    $display("two channels into lane 2: %0d and %0d beats in 400 cycles", slot_beats[4], slot_beats[5]);
    drain(4000);
    check_complete("two channels");

    // Disabled connection: whole frames dropped, a credit per slot they would take
    release_min = 3;
    release_span = 20;
    eg_gap = 10;
    configure(3, 1'b0, 3, 0);
    wait_until_applied(200);
    clear_counts();
    send_frame(3, 3, 1, 1'b1, 1'b1, id);
    send_frame(3, 3, 4, 1'b0, 1'b1, id);
    send_frame(3, 3, 8, 1'b0, 1'b1, id);
    send_frame(3, 3, 9, 1'b1, 1'b1, id);
    send_frame(3, 3, 16, 1'b0, 1'b1, id);
    send_frame(3, 3, 17, 1'b0, 1'b1, id);
    // wrong channel for an enabled connection
    send_frame(1, 6, 12, 1'b0, 1'b1, id);
    send_frame(2, 6, 12, 1'b0, 1'b0, id);
    if (LANES < 8) begin
      credit_channel[N] = 1;
      send_frame(1, N, 9, 1'b0, 1'b1, id);
    end
    drain(2000);
    if (LANES < 8 && credit_count[1][N] != 2) begin
      fail($sformatf("number %0d without a connection got %0d credits back, expected 2", N, credit_count[1][N]));
    end
    if (credit_count[3][3] != 10) begin
      fail($sformatf("disabled number 3 got %0d credits back, expected 10", credit_count[3][3]));
    end
    if (credit_count[2][6] != 4) begin
      fail($sformatf("number 6 got %0d credits back, expected 4", credit_count[2][6]));
    end
    check_complete("disabled");

    // A frame that started enabled finishes after the disable
    eg_gap = 60;
    configure(3, 1'b1, 3, 0);
    wait_until_applied(200);
    send_frame(0, 0, 40, 1'b0, 1'b0, id);
    send_frame(0, 0, 12, 1'b1, 1'b1, id);
    while (eg_frames[id - 1].lane < 0 || rx_index[0] < 10) begin
      step(1);
    end
    configure(0, 1'b0, 0, 0);
    drain(4000);
    check_complete("disable mid-frame");

    // Channel applied only once disabled and idle
    eg_gap = 0;
    hold[1] = 1'b1;
    send_frame(1, 1, 5, 1'b0, 1'b0, id);
    step(100);
    configure(1, 1'b1, 2, 0);
    step(100);
    if (conn_channel[3:2] != 2'd1 || conn_enable[1] || conn_idle[1]) begin
      fail("channel of number 1 changed while it held a slot");
    end
    hold[1] = 1'b0;
    release_held(1, held[1]);
    wait_until_applied(200);
    if (conn_channel[3:2] != 2'd2) begin
      fail("channel of number 1 was not applied when idle");
    end
    take_table();
    send_frame(2, 1, 9, 1'b0, 1'b0, id);
    drain(2000);
    check_complete("channel change");

    // Wide port: lanes 4 to 7, slot 0, led by number 8 on channel 3
    if (LANES == 8) begin
      for (int n = 0; n < N; n++) begin
        configure(n, 1'b1, n % 4, 0);
      end
      configure(8, 1'b1, 3, 2);
      wait_until_applied(300);
      if (conn_enable[10] || conn_enable[12] || conn_enable[14] || conn_width[17:16] != 2'd2) begin
        fail("members of the wide port are not taken over");
      end
      take_table();
      for (int k = 8; k < 16; k += 2) begin
        hold[k] = 1'b1;
      end
      for (int l = 4; l < 8; l++) begin
        free_model[l] = 16;
      end
      // Frames of 1 to 3 slots, each to the member with the most free slots
      for (int i = 0; i < 14; i++) begin
        int beats;
        int best;
        beats = 1 + $urandom_range(23);
        best = 4;
        for (int l = 5; l < 8; l++) begin
          if (free_model[l] > free_model[best]) begin
            best = l;
          end
        end
        send_frame(3, 8, beats, 1'b0, 1'b0, id);
        drain_queue(3, 500);
        step(4);
        if (eg_frames[id].lane != best) begin
          fail($sformatf("wide frame %0d went to lane %0d, expected %0d (free %0d %0d %0d %0d)", id, eg_frames[id].lane, best, free_model[4], free_model[5], free_model[6], free_model[7]));
        end
        free_model[best] -= (beats + 7) / 8;
      end
      // Fill every member to one free slot, then a two-slot frame must stop on lane 4
      for (int i = 0; i < free_model[4] + free_model[5] + free_model[6] + free_model[7] - 4; i++) begin
        send_frame(3, 8, 1 + $urandom_range(7), 1'b0, 1'b0, id);
      end
      drain_queue(3, 2000);
      step(20);
      for (int k = 8; k < 16; k += 2) begin
        if (used[k] != 15) begin
          fail($sformatf("lane-slot %0d holds %0d slots after filling, expected 15", k, used[k]));
        end
      end
      send_frame(3, 8, 12, 1'b0, 1'b0, id);
      step(60);
      if (eg_frames[id].lane != 4 || rx_index[8] != 7) begin
        fail($sformatf("two-slot frame did not stop at lane 4 after eight beats (lane %0d, beat %0d)", eg_frames[id].lane, rx_index[8]));
      end
      release_held(10, 1);
      step(60);
      if (rx_index[8] != 7) begin
        fail("wide frame went on without a free slot on its lane");
      end
      release_held(8, 1);
      step(60);
      if (eg_frames[id].received != 1'b1) begin
        fail("wide frame did not finish once its lane freed a slot");
      end
      // Pooled credits come home on the leader's bit only
      for (int k = 8; k < 16; k += 2) begin
        hold[k] = 1'b0;
        release_held(k, held[k]);
      end
      drain(3000);
      for (int n = 10; n < 16; n += 2) begin
        for (int c = 0; c < 4; c++) begin
          if (credit_count[c][n] != 0) begin
            fail($sformatf("member number %0d got credits", n));
          end
        end
      end
      check_complete("wide steering");

      // Wide-port ingress: frames of all members leave as number 8, one whole frame at a time
      clear_counts();
      in_stall = 20;
      for (int i = 0; i < 6; i++) begin
        for (int l = 4; l < 8; l++) begin
          lane_frame(2*l, 8, 3, 3 + $urandom_range(12), 1'b0, 1'b0);
        end
        lane_frame(7, 7, 3, 3 + $urandom_range(12), 1'b1, 1'b0);
      end
      random_traffic(3);
      drain(6000);
      check_complete("wide traffic");

      // Width back to one lane, applied once disabled and idle
      configure(8, 1'b1, 0, 0);
      wait_until_applied(300);
      if (!conn_enable[10] || conn_width[17:16] != 2'd0) begin
        fail("width of number 8 was not returned to one lane");
      end
      take_table();
      random_traffic(3);
      drain(6000);
      check_complete("narrowed");
    end

    // Ingress round robin: three lanes share channel 0
    for (int n = 0; n < N; n++) begin
      configure(n, 1'b1, n % 4, 0);
    end
    configure(2, 1'b1, 0, 0);
    wait_until_applied(300);
    take_table();
    // With every buffer full behind a stalled transport, beats must rotate strictly
    in_stall = 100;
    in_gap = 0;
    for (int i = 0; i < 8; i++) begin
      lane_frame(0, 0, 0, 30, 1'b0, 1'b0);
      lane_frame(2, 2, 0, 30, 1'b0, 1'b0);
      lane_frame(4, 4, 0, 30, 1'b0, 1'b0);
    end
    step(50);
    in_order.delete();
    in_stall = 0;
    step(20);
    for (int i = 2; i < 9; i++) begin
      if (in_order[i] == in_order[i-1] || in_order[i] == in_order[i-2]) begin
        fail($sformatf("channel 0 gave number %0d out of turn at beat %0d", in_order[i], i));
      end
    end
    $display("round robin on channel 0: %0d %0d %0d %0d %0d %0d %0d %0d %0d", in_order[0], in_order[1], in_order[2], in_order[3], in_order[4], in_order[5], in_order[6], in_order[7], in_order[8]);
    drain(3000);
    check_complete("round robin");

    // Core reset in mid-traffic, then a transfer in the first cycle that ready allows
    in_stall = 30;
    eg_gap = 20;
    random_traffic(4);
    step(150);
    eg_gap = 0;
    rst_n = 1'b0;
    cfg_loaded = 1'b0;
    reset_models();
    step(4);
    if (tp_eg_ready != 4'd0 || tp_in_valid != 4'd0 || eg_valid != '0) begin
      fail("ports are open in reset");
    end
    rst_n = 1'b1;
    take_table();
    send_frame(0, 0, 3, 1'b0, 1'b0, id);
    low_cycles = 0;
    step(20);
    if (tp_eg_ready != 4'd0 || tp_in_valid != 4'd0) begin
      fail("a port is open before the table is taken again");
    end
    cfg_loaded = 1'b1;
    while (!tp_eg_ready[0] && low_cycles < 40) begin
      if (tp_eg_valid[0] !== 1'b1) begin
        fail("transport beat not offered while ready is low");
      end
      step(1);
      low_cycles++;
    end
    if (!(tp_eg_valid[0] && tp_eg_ready[0])) begin
      fail("no transfer in the first cycle after ready rose");
    end
    take_channels();
    eg_gap = 20;
    random_traffic(4);
    drain(10000);
    check_complete("core reset");

    // Channel changes while frames of the connection keep arriving from the lane. Each frame
    // must leave whole on one channel, and the frames of a number one after another.
    eg_gap = 20;
    in_stall = 85;
    in_gap = 30;
    for (int round = 0; round < 200; round++) begin
      int mover;
      int from;
      int to;
      mover = N - 2 + round % 2;
      from = conn_channel[2*mover +: 2];
      to = (from + 1 + $urandom_range(2)) % 4;
      moving_frame(mover, mover, from, mover, to, 4 + $urandom_range(1), 1'b0, 1'b0);
      step($urandom_range(30));
      configure(mover, 1'b0, to, 0);
      feed_until_applied(1 << mover, 20, 4000);
      drain(4000);
    end
    check_complete("channel change under ingress traffic");

    // Width changes while frames arrive on every member lane
    for (int round = 0; round < 40; round++) begin
      int lead;
      int code;
      logic [N-1:0] members;
      lead = (LANES == 8) ? 8 : 4;
      code = (LANES == 8) ? 2 : 1;
      members = '0;
      for (int l = lead / 2; l < lead / 2 + (1 << code); l++) begin
        members[2*l] = 1'b1;
      end
      if (round % 2 == 0) begin
        configure(lead, 1'b0, 1 + $urandom_range(2), code);
      end else begin
        configure(lead, 1'b0, lead % 4, 0);
      end
      feed_until_applied(members, 4, 4000);
      drain(4000);
      take_table();
    end
    check_complete("width change under ingress traffic");

    // Every entry back to its default at once, as after a fabric reset, under ingress traffic
    for (int round = 0; round < 12; round++) begin
      for (int n = 0; n < N; n++) begin
        if (round % 2 == 0) begin
          configure(n, 1'b0, 0, 0);
        end else begin
          configure(n, 1'b1, (n + round) % 4, 0);
        end
      end
      feed_until_applied({N{1'b1}}, 5, 4000);
      drain(6000);
      take_table();
    end
    check_complete("defaults under ingress traffic");

    if (errors != 0) begin
      $fatal(1, "port_map unit test FAILED with %0d errors", errors);
    end
    $display("port_map unit test PASSED");
    $finish;
  end

  task automatic drain_queue(input int channel, input int limit);
    int waited;
    waited = 0;
    while (eg_queue[channel].size() != 0 && waited < limit) begin
      step(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("egress queue %0d did not empty", channel));
    end
  endtask

  initial begin
    #50000000;
    $fatal(1, "port_map unit test timed out");
  end

endmodule
