// Block lock and pair phase of pcs_rx: gain, holding through 15 bad headers, loss at 16, bit slips.
module tb_pcs_lock;
  import pcs_ref::*;

  longint cycles;
  int     skew;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  wire  scan_en = 1'b0;
  always #354 clk = ~clk;

  logic [39:0]  sd_rx_data;
  logic         sd_rx_strobe;
  wire  [127:0] rxb_data;
  wire          rxb_ctrl;
  wire          rxb_bad;
  wire          rxb_valid;
  wire          rx_lock;
  wire          st_cw_corrected;
  wire          st_cw_bad;

  pcs_rx u_rx (
    .core_clk        (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lock_restart    (1'b0),
    .sd_rx_data      (sd_rx_data),
    .sd_rx_strobe    (sd_rx_strobe),
    .rxb_data        (rxb_data),
    .rxb_ctrl        (rxb_ctrl),
    .rxb_bad         (rxb_bad),
    .rxb_valid       (rxb_valid),
    .rx_lock         (rx_lock),
    .st_cw_corrected (st_cw_corrected),
    .st_cw_bad       (st_cw_bad)
  );

  // EVENTS
  // 1: 15 bad headers in a row, lock holds; 2: 16 bad headers, lock lost, relock without slip;
  // 3: one bit inserted, relock after one slip; 4: one bit dropped, relock after 149 slips.
  localparam int EVENTS = 4;

  logic [128:0] sent [$];
  bit           channel [$];
  int           marker [$];           // event that starts at this bit, else 0
  logic [57:0]  tx_state;
  longint       cycle = 0;
  int           event_block [1:EVENTS];
  longint       event_delivered [1:EVENTS];
  int           scheduled = 0;

  task automatic push_codeword();
    logic [128:0] block_a, block_b;
    logic [299:0] line;
    int           first;
    int           start_event;
    block_a = {1'($urandom_range(3, 0) == 0), $urandom, $urandom, $urandom, $urandom};
    block_b = {1'($urandom_range(3, 0) == 0), $urandom, $urandom, $urandom, $urandom};
    line = encode(block_a, block_b, tx_state);
    first = sent.size();
    sent.push_back(block_a);
    sent.push_back(block_b);
    start_event = 0;
    for (int e = 1; e <= EVENTS; e++)
      if (e <= scheduled && (event_block[e] == first || event_block[e] == first + 1))
        start_event = e;
    // headers of events 1 and 2 are made invalid; the code corrects them
    for (int b = 0; b < 2; b++) begin
      int index;
      index = first + b;
      if (scheduled >= 1 && index >= event_block[1] && index < event_block[1] + 15)
        line[150 * b +: 2] = line[150 * b] ? 2'b11 : 2'b00;
      if (scheduled >= 2 && index >= event_block[2] && index < event_block[2] + 16)
        line[150 * b +: 2] = line[150 * b] ? 2'b11 : 2'b00;
    end
    for (int n = 0; n < 300; n++) begin
      if (n == 0 && start_event == 4)
        continue;
      channel.push_back(line[n]);
      marker.push_back(n == 0 || n == 1 && start_event == 4 ? start_event : 0);
      if (n == 0 && start_event == 3) begin
        channel.push_back(1'b0);
        marker.push_back(0);
      end
    end
  endtask

  // CHECKS
  int     errors = 0;
  int     next_index = -1;
  int     losses = 0;
  int     gains = 0;
  longint loss_cycle [1:8];
  longint gain_cycle [1:8];
  longint sync_cycle [1:8];
  int     syncs = 0;
  bit     lock_previous = 0;
  bit     shifted = 0;
  int     delivered_event = 0;
  int     bad_pulses_allowed = 0;
  int     good_since_event = 0;
  int     phase_moves = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 10)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 40000;
    tx_state = '1;
    skew = $urandom_range(299, 0);
    for (int n = 0; n < skew; n++) begin
      channel.push_back(1'($urandom_range(1, 0)));
      marker.push_back(0);
    end
    sd_rx_strobe = 1'b0;
    sd_rx_data = '0;
    // Reset ends at a falling edge, since Verilator makes a nonblocking assignment in an initial block blocking.
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;

      while (channel.size() < 400)
        push_codeword();
      if (strobe_24g(cycle)) begin
        logic [39:0] word;
        for (int n = 0; n < 40; n++) begin
          int mark;
          word[n] = channel.pop_front();
          mark = marker.pop_front();
          if (mark != 0) begin
            event_delivered[mark] = cycle;
            delivered_event = mark;
            good_since_event = 0;
            // after a bit slip on the line, blocks are not checked until lock is lost and regained
            if (mark >= 3) begin
              shifted = 1;
              bad_pulses_allowed = 1;
            end
          end
        end
        sd_rx_data <= word;
        sd_rx_strobe <= 1'b1;
      end else begin
        sd_rx_strobe <= 1'b0;
        sd_rx_data <= {$urandom, $urandom};
      end

      // lock transitions
      if (rx_lock && !lock_previous) begin
        gains++;
        gain_cycle[gains] = cycle;
      end
      if (!rx_lock && lock_previous) begin
        losses++;
        loss_cycle[losses] = cycle;
        next_index = -1;
        shifted = 0;
        if (delivered_event < 2 || delivered_event != losses + 1)
          fail($sformatf("lock lost after event %0d", delivered_event));
      end
      lock_previous = rx_lock;
      if (u_rx.block_event && u_rx.expect_second && !u_rx.phase_fixed && !u_rx.syndrome_zero)
        phase_moves++;
      if (st_cw_bad && !bad_pulses_allowed)
        fail("uncorrectable codeword without a bit slip on the line");

      // received blocks: in order after each pair phase, bad only before it
      if (rxb_valid && !shifted) begin
        logic [128:0] got;
        got = {rxb_ctrl, rxb_data};
        if (next_index < 0 && !rxb_bad && rx_lock) begin
          for (int i = sent.size() - 1; i >= 0; i--)
            if (sent[i] == got)
              next_index = i;
          if (next_index >= 0) begin
            syncs++;
            sync_cycle[syncs] = cycle;
            bad_pulses_allowed = 0;
            if (next_index % 2 != 0)
              fail("first good block is a block B");
          end else begin
            fail("good block that was never sent");
          end
        end
        if (next_index >= 0) begin
          if (rxb_bad)
            fail($sformatf("bad block %0d after the pair phase was fixed", next_index));
          else if (got != sent[next_index])
            fail($sformatf("block %0d out of order or corrupted", next_index));
          next_index++;
          good_since_event++;
        end
      end

      // the next event starts well ahead of what has been generated, once 80 blocks have come through
      if (next_index >= 0 && good_since_event >= 80 && scheduled == delivered_event && scheduled < EVENTS) begin
        scheduled++;
        event_block[scheduled] = sent.size() + 8;
      end

      if (cycle == cycles) begin
        $display("skew %0d: %0d lock gains, %0d losses, %0d pair phases fixed, %0d pairing moves",
                 skew, gains, losses, syncs, phase_moves);
        for (int k = 1; k <= gains; k++)
          $display("lock %0d gained at cycle %0d, pair phase fixed at cycle %0d", k, gain_cycle[k], k <= syncs ? sync_cycle[k] : -1);
        for (int e = 1; e <= scheduled; e++)
          $display("event %0d reached the receiver at cycle %0d", e, event_delivered[e]);
        for (int k = 1; k <= losses; k++)
          $display("lock %0d lost at cycle %0d", k, loss_cycle[k]);
        if (scheduled != EVENTS || gains != EVENTS || losses != EVENTS - 1 || syncs != EVENTS)
          fail("not every event was seen through");
        // event 2 starts at a block A, so lock returns on a block B and the pairing has to move
        if (phase_moves == 0)
          fail("the pairing never moved");
        if (errors == 0)
          $display("PASS tb_pcs_lock");
        else
          $error("FAIL tb_pcs_lock: %0d errors", errors);
        $finish;
      end
    end
  end

endmodule
