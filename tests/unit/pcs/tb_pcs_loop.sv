// Loopback of pcs_tx into pcs_rx through a channel with a random bit skew.
module tb_pcs_loop;
  import pcs_ref::*;

  // +pattern=24g (default), half or burst; +burst=N longest burst; +cycles=N;
  // +resets: reset pcs_tx alone at a third of the run and pcs_rx alone at two thirds
  // +scan: 32 cycles with scan_en high during the first reset, then the run as usual
  string   pattern;
  longint  cycles;
  int      burst;
  bit      resets;
  bit      scan;
  int      skew;

  logic clk = 1'b0;
  logic started = 1'b0;
  logic tx_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic scan_en = 1'b0;
  always #354 clk = ~clk;

  logic [127:0] txb_data;
  logic         txb_ctrl;
  logic         txb_valid;
  wire          txb_ready;
  logic         sd_tx_strobe;
  wire  [39:0]  sd_tx_data;
  logic [39:0]  sd_rx_data;
  logic         sd_rx_strobe;
  wire  [127:0] rxb_data;
  wire          rxb_ctrl;
  wire          rxb_bad;
  wire          rxb_valid;
  wire          rx_lock;
  wire          st_cw_corrected;
  wire          st_cw_bad;

  pcs_tx u_tx (
    .core_clk     (clk),
    .rst_n        (tx_rst_n),
    .scan_en      (scan_en),
    .txb_data     (txb_data),
    .txb_ctrl     (txb_ctrl),
    .txb_valid    (txb_valid),
    .txb_ready    (txb_ready),
    .sd_tx_strobe (sd_tx_strobe),
    .sd_tx_data   (sd_tx_data)
  );

  pcs_rx u_rx (
    .core_clk        (clk),
    .rst_n           (rx_rst_n),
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

  // GATED BANKS
  // rx_word loads only with the strobe while scan_en is low, and on every edge while it is high.
  // In scan, the line buffer and the receive store also load on every edge.
  logic [39:0]  rx_data_seen;
  logic [39:0]  rx_word_seen;
  logic [129:0] scrambled_seen;
  logic [149:0] block_seen;
  bit           rx_strobe_seen = 0;
  bit           scan_seen = 0;
  int           gate_checks = 0;
  int           scan_checks = 0;

  always @(posedge clk) begin
    if (gate_checks > 0) begin
      if (u_rx.rx_word !== (rx_strobe_seen || scan_seen ? rx_data_seen : rx_word_seen))
        fail($sformatf("rx_word %s with scan_en %0d", rx_strobe_seen || scan_seen ? "missed a load" : "loaded without the strobe", scan_seen));
      if (scan_seen && gate_checks > 4) begin
        if (u_tx.line_buffer[129:0] !== scrambled_seen || u_tx.line_buffer[579:450] !== scrambled_seen)
          fail("line buffer missed a load with scan_en high");
        if (u_rx.store[129:0] !== block_seen[129:0] || u_rx.store[779:650] !== block_seen[129:0])
          fail("receive store missed a load with scan_en high");
        scan_checks++;
      end
    end
    gate_checks++;
    rx_data_seen = sd_rx_data;
    rx_word_seen = u_rx.rx_word;
    rx_strobe_seen = sd_rx_strobe;
    scrambled_seen = u_tx.scrambled_block;
    block_seen = u_rx.u_gearbox.block;
    scan_seen = scan_en;
  end

  // SENT BLOCKS AND EXPECTED LINE
  logic [128:0] sent [$];
  bit           expected_bits [$];
  bit           channel [$];
  logic [57:0]  tx_state;
  int           encoded_blocks = 0;

  task automatic push_codeword(logic [128:0] block_a, logic [128:0] block_b);
    logic [299:0] line;
    line = encode(block_a, block_b, tx_state);
    for (int n = 0; n < 300; n++)
      expected_bits.push_back(line[n]);
  endtask

  // STROBE PATTERNS
  int burst_left = 0;
  int gap_left = 0;

  function automatic bit next_strobe(longint cycle);
    if (pattern == "half")
      return cycle % 2 == 0;
    if (pattern == "burst") begin
      if (burst_left > 0) begin
        burst_left--;
        return 1'b1;
      end
      if (gap_left > 0) begin
        gap_left--;
        return 1'b0;
      end
      burst_left = $urandom_range(burst, burst / 2);
      gap_left = burst_left + $urandom_range(6, 0);
      burst_left--;
      return 1'b1;
    end
    return strobe_24g(cycle);
  endfunction

  // CHECKS
  int     errors = 0;
  longint cycle = 0;
  int     words_sent = 0;
  int     blocks_taken = 0;
  int     idle_inserted = 0;
  int     received_good = 0;
  int     received_bad = 0;
  int     bad_after_sync = 0;
  int     next_index = -1;
  bit     resyncing = 1;           // checks wait for a good block sent at or after resync_floor
  int     resync_floor = 0;
  int     resyncs = 0;
  int     pair_start = 0;
  longint last_rx_valid = -10;
  longint lock_cycle = -1;
  bit     take_pending = 0;
  bit     take_checked = 0;
  bit     ready_seen = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 10)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  initial begin
    if (!$value$plusargs("pattern=%s", pattern))
      pattern = "24g";
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 30000;
    if (!$value$plusargs("burst=%d", burst))
      burst = 48;
    resets = $test$plusargs("resets");
    scan = $test$plusargs("scan");
    skew = $urandom_range(299, 0);
    for (int n = 0; n < skew; n++)
      channel.push_back(1'($urandom_range(1, 0)));
    tx_state = '1;
    push_codeword({1'b1, 128'd0}, {1'b1, 128'd0});
    txb_valid = 1'b0;
    txb_ctrl = 1'b0;
    txb_data = '0;
    sd_tx_strobe = 1'b0;
    sd_rx_strobe = 1'b0;
    sd_rx_data = '0;
    // Inputs change at a falling edge, since Verilator makes a nonblocking assignment in an initial block blocking.
    if (scan) begin
      @(negedge clk);
      scan_en = 1'b1;
      txb_valid = 1'b1;
      repeat (32) begin
        txb_ctrl = 1'($urandom_range(1, 0));
        txb_data = {$urandom, $urandom, $urandom, $urandom};
        sd_rx_data = {$urandom, $urandom};
        @(negedge clk);
      end
      scan_en = 1'b0;
      txb_valid = 1'b0;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    tx_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    started = 1'b1;
  end

  always @(posedge clk) begin
    if (started) begin
      cycle <= cycle + 1;

      // resets of one side alone, three cycles long, in mid-traffic
      if (resets && (cycle == cycles / 3 || cycle == 2 * cycles / 3)) begin
        if (cycle == cycles / 3)
          tx_rst_n <= 1'b0;
        else
          rx_rst_n <= 1'b0;
      end
      if (!tx_rst_n || !rx_rst_n) begin
        if (cycle == cycles / 3 + 3)
          tx_rst_n <= 1'b1;
        if (cycle == 2 * cycles / 3 + 3)
          rx_rst_n <= 1'b1;
      end

      if (!rx_rst_n) begin
        resyncing = 1;
        resync_floor = 0;
      end

      // block source: a new offer once the last one is taken, sometimes nothing to offer
      if (txb_ready && tx_rst_n) begin
        logic [128:0] taken;
        taken = txb_valid ? {txb_ctrl, txb_data} : {1'b1, 128'd0};
        if (!txb_valid)
          idle_inserted++;
        sent.push_back(taken);
        blocks_taken++;
        if ((sent.size() - pair_start) % 2 == 0)
          push_codeword(sent[sent.size() - 2], sent[sent.size() - 1]);
        if (ready_seen)
          fail("txb_ready in consecutive cycles");
      end
      ready_seen = txb_ready;
      if (txb_ready || !txb_valid) begin
        txb_valid <= $urandom_range(99, 0) < 90;
        txb_ctrl <= $urandom_range(3, 0) == 0;
        txb_data <= {$urandom, $urandom, $urandom, $urandom};
      end

      // transmit word taken at the end of the cycle after its strobe
      if (take_pending && take_checked) begin
        if (expected_bits.size() < 40) begin
          fail("transmit line ran ahead of the blocks taken");
        end else begin
          logic [39:0] expected_word;
          for (int n = 0; n < 40; n++)
            expected_word[n] = expected_bits.pop_front();
          if (sd_tx_data !== expected_word)
            fail($sformatf("word %0d is %h, expected %h", words_sent, sd_tx_data, expected_word));
        end
        words_sent++;
      end
      if (take_pending) begin
        for (int n = 0; n < 40; n++)
          channel.push_back(sd_tx_data[n]);
      end
      take_pending = sd_tx_strobe;
      take_checked = tx_rst_n;

      // the transmit line starts again with the idle codeword after its reset
      if (!tx_rst_n) begin
        expected_bits.delete();
        tx_state = '1;
        push_codeword({1'b1, 128'd0}, {1'b1, 128'd0});
        pair_start = sent.size();
        resyncing = 1;
        resync_floor = sent.size();
      end
      sd_tx_strobe <= next_strobe(cycle);

      // receive word: the same word, delayed by the skew
      if (take_pending && channel.size() >= 40) begin
        logic [39:0] word;
        for (int n = 0; n < 40; n++)
          word[n] = channel.pop_front();
        sd_rx_data <= word;
        sd_rx_strobe <= 1'b1;
      end else begin
        sd_rx_strobe <= 1'b0;
        sd_rx_data <= {$urandom, $urandom};
      end

      // control outputs are known from the first cycle after reset
      if ($isunknown({txb_ready, rxb_valid, rxb_ctrl, rxb_bad, rx_lock, st_cw_corrected, st_cw_bad}))
        fail("control output unknown after reset");

      // received blocks: in order, none lost, none bad once the phase is fixed
      if (rx_lock && lock_cycle < 0)
        lock_cycle = cycle;
      if (st_cw_bad && !resyncing)
        fail("uncorrectable codeword on an error-free line");
      if (rxb_valid && rx_rst_n) begin
        logic [128:0] got;
        got = {rxb_ctrl, rxb_data};
        if (cycle - last_rx_valid < 4)
          fail("rxb_valid pulses closer than 4 cycles");
        last_rx_valid = cycle;
        if (rxb_bad) begin
          received_bad++;
          if (!resyncing) begin
            bad_after_sync++;
            next_index++;
          end
        end else begin
          received_good++;
          if (resyncing && rx_lock && got != {1'b1, 128'd0}) begin
            for (int i = sent.size() - 1; i >= resync_floor; i--)
              if (sent[i] == got) begin
                next_index = i;
                resyncing = 0;
              end
            if (!resyncing)
              resyncs++;
            else if (resync_floor == 0)
              fail("first good block was never sent");
          end
          if (!resyncing) begin
            if (next_index >= sent.size() || sent[next_index] != got)
              fail($sformatf("block %0d received out of order or corrupted", next_index));
            next_index++;
          end
        end
      end
      if (cycle == cycles) begin
        int backlog;
        backlog = sent.size() - next_index;
        $display("pattern %s (bursts up to %0d) skew %0d: %0d words, %0d blocks taken (%0d idle inserted), lock at cycle %0d",
                 pattern, burst, skew, words_sent, blocks_taken, idle_inserted, lock_cycle);
        $display("received %0d good, %0d bad before the phase was fixed, %0d blocks still in flight, %0d synchronizations",
                 received_good, received_bad, backlog, resyncs);
        if (lock_cycle < 0)
          fail("no block lock");
        if (resyncing || resyncs != (resets ? 3 : 1))
          fail("the receiver did not find the line again after each reset");
        if (bad_after_sync != 0)
          fail("bad blocks after the phase was fixed");
        if (backlog > 12)
          fail("receive path fell behind");
        if (scan && scan_checks < 24)
          fail("the scan window was not checked");
        if (blocks_taken * 150 < words_sent * 40 || blocks_taken * 150 > words_sent * 40 + 5 * 150)
          fail("block requests do not follow the line rate");
        if (errors == 0)
          $display("PASS tb_pcs_loop");
        else
          $error("FAIL tb_pcs_loop: %0d errors", errors);
        $finish;
      end
    end
  end

endmodule
