// pcs_rx on a generated line with 0 to 6 symbol errors in each codeword.
module tb_pcs_rs;
  import pcs_ref::*;

  // +pattern=24g (default) or burst; +cycles=N
  string  pattern;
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

  // LINE GENERATOR
  logic [128:0] sent [$];
  int           error_count [$];    // symbol errors of each codeword
  bit           channel [$];
  logic [57:0]  tx_state;
  bit           inject = 0;
  longint       cycle = 0;

  task automatic push_codeword();
    logic [128:0] block_a, block_b;
    logic [299:0] line;
    int           count;
    int           roll;
    bit           used [30];
    block_a = {1'($urandom_range(3, 0) == 0), $urandom, $urandom, $urandom, $urandom};
    block_b = {1'($urandom_range(3, 0) == 0), $urandom, $urandom, $urandom, $urandom};
    line = encode(block_a, block_b, tx_state);
    count = 0;
    if (inject && cycle < cycles - 3000) begin
      roll = $urandom_range(99, 0);
      count = roll < 30 ? 0 : roll < 55 ? 1 : roll < 80 ? 2 : roll < 90 ? 3 : $urandom_range(6, 4);
    end
    for (int k = 0; k < 30; k++)
      used[k] = 0;
    for (int e = 0; e < count; e++) begin
      int position;
      do
        position = $urandom_range(29, 0);
      while (used[position]);
      used[position] = 1;
      line[symbol_offset(position) +: 10] ^= 10'($urandom_range(1023, 1));
    end
    sent.push_back(block_a);
    sent.push_back(block_b);
    error_count.push_back(count);
    for (int n = 0; n < 300; n++)
      channel.push_back(line[n]);
  endtask

  // CHECKS
  int     errors = 0;
  int     next_index = -1;
  int     checked [7];
  int     detected [7];
  int     miscorrected [7];
  int     pulses_corrected = 0;
  int     pulses_bad = 0;
  int     expected_corrected = 0;
  int     expected_bad = 0;
  bit     first_bad = 0;
  bit     first_wrong = 0;
  bit     previous_bad = 0;
  int     burst_left = 0;
  int     gap_left = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 10)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic bit next_strobe();
    if (pattern == "burst") begin
      if (burst_left > 0) begin
        burst_left--;
        return 1'b1;
      end
      if (gap_left > 0) begin
        gap_left--;
        return 1'b0;
      end
      burst_left = $urandom_range(48, 1);
      gap_left = burst_left + $urandom_range(6, 0);
      burst_left--;
      return 1'b1;
    end
    return strobe_24g(cycle);
  endfunction

  initial begin
    if (!$value$plusargs("pattern=%s", pattern))
      pattern = "24g";
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 40000;
    tx_state = '1;
    skew = $urandom_range(299, 0);
    for (int n = 0; n < skew; n++)
      channel.push_back(1'($urandom_range(1, 0)));
    for (int k = 0; k < 7; k++) begin
      checked[k] = 0;
      detected[k] = 0;
      miscorrected[k] = 0;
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
      if (next_strobe()) begin
        logic [39:0] word;
        for (int n = 0; n < 40; n++)
          word[n] = channel.pop_front();
        sd_rx_data <= word;
        sd_rx_strobe <= 1'b1;
      end else begin
        sd_rx_strobe <= 1'b0;
        sd_rx_data <= {$urandom, $urandom};
      end

      if (st_cw_corrected)
        pulses_corrected++;
      if (st_cw_bad)
        pulses_bad++;

      // Block A of a codeword decides its class, block B must agree with it
      if (rxb_valid) begin
        logic [128:0] got;
        got = {rxb_ctrl, rxb_data};
        if (next_index < 0 && !rxb_bad) begin
          for (int i = sent.size() - 1; i >= 0; i--)
            if (sent[i] == got)
              next_index = i;
          if (next_index < 0)
            fail("first good block was never sent");
          else if (next_index % 2 != 0)
            fail("first good block is a block B");
          else
            inject = 1;
        end
        if (next_index >= 0) begin
          int codeword;
          int count;
          codeword = next_index / 2;
          count = error_count[codeword];
          if (!rx_lock)
            fail("lock lost on a line with at most six symbol errors a codeword");
          // The first 58 payload bits after a bad or miscorrected block descramble with a wrong history
          if (previous_bad)
            got[57:0] = sent[next_index][57:0];
          previous_bad = rxb_bad || got[127:70] != sent[next_index][127:70];
          if (next_index % 2 == 0) begin
            first_bad = rxb_bad;
            first_wrong = got != sent[next_index];
          end else begin
            bit wrong;
            wrong = first_wrong || got != sent[next_index];
            if (rxb_bad != first_bad)
              fail($sformatf("blocks of codeword %0d disagree on bad", codeword));
            checked[count]++;
            if (count <= 2) begin
              if (rxb_bad)
                fail($sformatf("codeword %0d with %0d errors reported bad", codeword, count));
              else if (wrong)
                fail($sformatf("codeword %0d with %0d errors not corrected", codeword, count));
              if (count > 0)
                expected_corrected++;
            end else if (rxb_bad) begin
              detected[count]++;
              expected_bad++;
            end else begin
              miscorrected[count]++;
              expected_corrected++;
            end
          end
          next_index++;
        end
      end

      if (cycle == cycles) begin
        int total_checked;
        int total_three;
        int total_detected;
        total_checked = 0;
        total_three = 0;
        total_detected = 0;
        for (int k = 0; k < 7; k++) begin
          total_checked += checked[k];
          if (k >= 3) begin
            total_three += checked[k];
            total_detected += detected[k];
          end
          $display("%0d errors: %0d codewords, %0d reported bad, %0d miscorrected", k, checked[k], detected[k], miscorrected[k]);
        end
        $display("pattern %s skew %0d: corrected pulses %0d (expected %0d), bad pulses %0d (expected %0d)",
                 pattern, skew, pulses_corrected, expected_corrected, pulses_bad, expected_bad);
        if (checked[1] < 50 || checked[2] < 50 || total_three < 20)
          fail("too few codewords checked");
        if (total_detected * 100 < total_three * 95)
          fail("fewer than 95% of codewords with three or more errors reported bad");
        if (pulses_corrected != expected_corrected)
          fail("st_cw_corrected count differs");
        if (pulses_bad != expected_bad)
          fail("st_cw_bad count differs");
        if (errors == 0)
          $display("PASS tb_pcs_rs");
        else
          $error("FAIL tb_pcs_rs: %0d errors", errors);
        $finish;
      end
    end
  end

endmodule
