// Lane receive PCS: gearbox, block lock, pair phase, RS(30,26) decoder and descrambler.
module pcs_rx (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         lock_restart,    // link reset: drop lock and search again
  input  wire [39:0]  sd_rx_data,
  input  wire         sd_rx_strobe,
  output reg  [127:0] rxb_data,
  output reg          rxb_ctrl,
  output reg          rxb_bad,
  output reg          rxb_valid,
  output wire         rx_lock,
  output reg          st_cw_corrected,
  output reg          st_cw_bad
);

  // RESTART
  // A link reset drops block lock, so that nothing sent before it is received after it.
  reg restart_hold;

  always @(posedge core_clk) begin
    if (!rst_n)
      restart_hold <= 1'b0;
    else
      restart_hold <= lock_restart;
  end

  wire rx_rst_n = rst_n & ~restart_hold;

  // LANE EDGE
  reg [39:0] rx_word;
  reg        rx_word_valid;
  wire       rx_word_clk;

  clock_gate u_rx_word_gate (
    .clk         (core_clk),
    .enable      (sd_rx_strobe),
    .test_enable (scan_en),
    .gated_clk   (rx_word_clk)
  );

  always @(posedge rx_word_clk) begin
    rx_word <= sd_rx_data;
  end

  always @(posedge core_clk) begin
    if (!rx_rst_n)
      rx_word_valid <= 1'b0;
    else
      rx_word_valid <= sd_rx_strobe;
  end

  // GEARBOX AND LOCK
  wire [149:0] block;
  wire         block_valid;
  wire         slip;
  wire         accept;
  wire         lock_lost;

  pcs_rx_gearbox u_gearbox (
    .core_clk    (core_clk),
    .rst_n       (rx_rst_n),
    .scan_en     (scan_en),
    .word        (rx_word),
    .word_valid  (rx_word_valid),
    .slip        (slip),
    .block       (block),
    .block_valid (block_valid)
  );

  pcs_rx_lock u_lock (
    .core_clk    (core_clk),
    .rst_n       (rx_rst_n),
    .scan_en     (scan_en),
    .block_valid (block_valid),
    .header      (block[1:0]),
    .slip        (slip),
    .accept      (accept),
    .lock_lost   (lock_lost),
    .locked      (rx_lock)
  );

  // BLOCK STORE
  // Header and scrambled payload of each accepted block wait here until their codeword is decoded.
  // Six entries cover the decode latency with bursts of up to 80 back-to-back strobes.
  // Pointers count 0 to 5 and carry a wrap bit. Losing lock empties the store and restarts the pair phase.
  // An entry is written a cycle after its accept, from a registered enable, while the gearbox still
  // holds the block.
  wire [779:0] store;          // entry e in [130e+129:130e]
  reg [5:0]   store_load;
  reg [3:0]   write_pointer;
  reg [3:0]   tag_pointer;
  reg [3:0]   read_pointer;
  reg [5:0]   tag_good;        // pair phase was fixed when the block was tagged
  reg [5:0]   tag_second;      // block B of its codeword

  function [3:0] advance;
    input [3:0] pointer;
    begin
      advance = pointer[2:0] == 3'd5 ? {~pointer[3], 3'd0} : pointer + 4'd1;
    end
  endfunction

  always @(posedge core_clk) begin
    if (!rx_rst_n)
      store_load <= 6'd0;
    else
      store_load <= accept ? 6'd1 << write_pointer[2:0] : 6'd0;
  end

  genvar e;
  generate
    for (e = 0; e < 6; e = e + 1) begin : g_entry
      reg  [129:0] entry;
      wire         entry_clk;

      clock_gate u_entry_gate (
        .clk         (core_clk),
        .enable      (store_load[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= block[129:0];
      end

      assign store[130 * e +: 130] = entry;
    end
  endgenerate

  always @(posedge core_clk) begin
    if (!rx_rst_n || lock_lost)
      write_pointer <= 4'd0;
    else if (accept)
      write_pointer <= advance(write_pointer);
  end

  // BLOCK SYNDROMES
  wire [39:0] message_sum;
  wire [39:0] parity_sum;
  wire        block_done;
  reg  [2:0]  syndrome_live;

  // Every candidate block starts a syndrome pass, so that the pass needs no lock terms. Only the passes of
  // accepted blocks give a block event.
  rs_block_syn u_block_syn (
    .core_clk    (core_clk),
    .rst_n       (rx_rst_n),
    .scan_en     (scan_en),
    .start       (block_valid),
    .block       (block),
    .message_sum (message_sum),
    .parity_sum  (parity_sum),
    .done        (block_done)
  );

  always @(posedge core_clk) begin
    if (!rx_rst_n || lock_lost)
      syndrome_live <= 3'd0;
    else
      syndrome_live <= {syndrome_live[1:0], accept};
  end

  wire block_event = block_done && syndrome_live[2];

  // PAIR PHASE
  // A codeword with nonzero syndromes moves the pairing by one block: its B becomes the next A.
  // Two zero-syndrome codewords in a row fix the phase. It is searched again after 32 uncorrectable
  // codewords in a row, from the block B that starts the next decode, so that no block A is left
  // waiting for a result. The first block's sums are loaded at every block event. After a block B
  // they matter only when its syndromes moved the pairing, so the other loads are harmless and the
  // gate needs no syndrome check.
  reg         phase_fixed;
  reg         phase_retry;     // 32 uncorrectable codewords in a row
  reg  [4:0]  bad_run;
  reg         expect_second;
  reg         zero_seen;
  reg  [39:0] first_message;
  reg  [39:0] first_parity;
  wire [39:0] pair_syndrome;
  wire        syndrome_zero = pair_syndrome == 40'd0;
  wire        decode_start = block_event && expect_second && phase_fixed;
  wire        first_clk;

  rs_pair_syn u_pair_syn (
    .first_message  (first_message),
    .first_parity   (first_parity),
    .second_message (message_sum),
    .second_parity  (parity_sum),
    .syndrome       (pair_syndrome)
  );

  clock_gate u_first_gate (
    .clk         (core_clk),
    .enable      (block_event),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always @(posedge first_clk) begin
    first_message <= message_sum;
    first_parity <= parity_sum;
  end

  always @(posedge core_clk) begin
    if (!rx_rst_n || lock_lost) begin
      phase_fixed <= 1'b0;
      expect_second <= 1'b0;
      zero_seen <= 1'b0;
    end else if (block_event) begin
      if (!expect_second) begin
        expect_second <= 1'b1;
      end else if (phase_fixed) begin
        expect_second <= 1'b0;
        if (phase_retry) begin
          phase_fixed <= 1'b0;
          zero_seen <= 1'b0;
        end
      end else if (syndrome_zero) begin
        expect_second <= 1'b0;
        zero_seen <= 1'b1;
        phase_fixed <= zero_seen;
      end else begin
        zero_seen <= 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (!rx_rst_n || lock_lost)
      tag_pointer <= 4'd0;
    else if (block_event)
      tag_pointer <= advance(tag_pointer);
  end

  always @(posedge core_clk) begin
    if (block_event) begin
      tag_good[tag_pointer[2:0]] <= phase_fixed;
      tag_second[tag_pointer[2:0]] <= expect_second;
    end
  end

  // DECODER
  wire       result_valid;
  wire       result_bad;
  wire       result_corrected;
  wire [4:0] error_position_1;
  wire [9:0] error_value_1;
  wire [4:0] error_position_2;
  wire [9:0] error_value_2;

  rs_dec u_rs_dec (
    .core_clk         (core_clk),
    .rst_n            (rx_rst_n),
    .scan_en          (scan_en),
    .clear            (lock_lost),
    .start            (decode_start),
    .syndrome         (pair_syndrome),
    .result_valid     (result_valid),
    .result_bad       (result_bad),
    .result_corrected (result_corrected),
    .error_position_1 (error_position_1),
    .error_value_1    (error_value_1),
    .error_position_2 (error_position_2),
    .error_value_2    (error_value_2)
  );

  // PHASE CHECK
  always @(posedge core_clk) begin
    if (!rx_rst_n || lock_lost || !phase_fixed) begin
      bad_run <= 5'd0;
      phase_retry <= 1'b0;
    end else if (result_valid && !phase_retry) begin
      bad_run <= result_bad ? bad_run + 5'd1 : 5'd0;
      phase_retry <= result_bad && bad_run == 5'd31;
    end
  end

  always @(posedge core_clk) begin
    if (!rx_rst_n) begin
      st_cw_corrected <= 1'b0;
      st_cw_bad <= 1'b0;
    end else begin
      st_cw_corrected <= result_valid && result_corrected;
      st_cw_bad <= result_valid && result_bad;
    end
  end

  // RESULT QUEUE
  wire [61:0] results;         // entry r in [31r+30:31r]
  reg  [1:0]  result_write;
  reg  [1:0]  result_read;
  wire        result_ready = result_write != result_read;

  genvar r;
  generate
    for (r = 0; r < 2; r = r + 1) begin : g_result
      reg  [30:0] result;
      wire        result_clk;

      clock_gate u_result_gate (
        .clk         (core_clk),
        .enable      (result_valid && result_write[0] == r),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
      );

      always @(posedge result_clk) begin
        result <= {result_bad, error_position_1, error_value_1, error_position_2, error_value_2};
      end

      assign results[31 * r +: 31] = result;
    end
  endgenerate

  always @(posedge core_clk) begin
    if (!rx_rst_n || lock_lost)
      result_write <= 2'd0;
    else if (result_valid)
      result_write <= result_write + 2'd1;
  end

  // OUTPUT
  // Blocks leave in order, at least four cycles apart. A block of a fixed-phase codeword waits for
  // its decode result, and block B releases the result.
  reg  [1:0]   hold_off;
  reg  [129:0] head_block;
  reg          head_good;
  reg          head_second;
  wire         head_tagged = read_pointer != tag_pointer;
  wire         emit = head_tagged && hold_off == 2'd0 && (!head_good || result_ready);

  always @(*) begin
    case (read_pointer[2:0])
      3'd0:    head_block = store[129:0];
      3'd1:    head_block = store[259:130];
      3'd2:    head_block = store[389:260];
      3'd3:    head_block = store[519:390];
      3'd4:    head_block = store[649:520];
      default: head_block = store[779:650];
    endcase
    case (read_pointer[2:0])
      3'd0:    {head_good, head_second} = {tag_good[0], tag_second[0]};
      3'd1:    {head_good, head_second} = {tag_good[1], tag_second[1]};
      3'd2:    {head_good, head_second} = {tag_good[2], tag_second[2]};
      3'd3:    {head_good, head_second} = {tag_good[3], tag_second[3]};
      3'd4:    {head_good, head_second} = {tag_good[4], tag_second[4]};
      default: {head_good, head_second} = {tag_good[5], tag_second[5]};
    endcase
  end
  wire [30:0]  head_result = result_read[0] ? results[61:31] : results[30:0];
  wire         codeword_bad = head_result[30];
  wire [4:0]   position_1 = head_result[29:25];
  wire [9:0]   value_1 = head_result[24:15];
  wire [4:0]   position_2 = head_result[14:10];
  wire [9:0]   value_2 = head_result[9:0];

  // Block A's symbol j is at x^(29-j), block B's at x^(16-j)
  reg [129:0] correction;
  reg [4:0]   target;
  integer     j;

  always @(*) begin
    correction = 130'd0;
    for (j = 0; j < 13; j = j + 1) begin
      target = head_second ? 5'd16 - j[4:0] : 5'd29 - j[4:0];
      if (head_good && position_1 == target)
        correction[10 * j +: 10] = value_1;
      if (head_good && position_2 == target)
        correction[10 * j +: 10] = correction[10 * j +: 10] ^ value_2;
    end
  end

  wire [129:0] corrected = head_block ^ correction;
  reg  [57:0]  descrambler_state;
  wire [127:0] descrambled;

  pcs_descrambler u_descrambler (
    .scrambled (corrected[129:2]),
    .state     (descrambler_state),
    .data      (descrambled)
  );

  wire emit_clk;

  clock_gate u_emit_gate (
    .clk         (core_clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (emit_clk)
  );

  always @(posedge emit_clk) begin
    rxb_data <= descrambled;
    descrambler_state <= corrected[129:72];
  end

  always @(posedge core_clk) begin
    if (!rx_rst_n) begin
      rxb_valid <= 1'b0;
      rxb_ctrl <= 1'b0;
      rxb_bad <= 1'b0;
      hold_off <= 2'd0;
    end else begin
      rxb_valid <= emit;
      if (emit) begin
        rxb_ctrl <= corrected[0] && !corrected[1];
        rxb_bad <= !head_good || codeword_bad;
        hold_off <= 2'd3;
      end else if (hold_off != 2'd0) begin
        hold_off <= hold_off - 2'd1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (!rx_rst_n || lock_lost) begin
      read_pointer <= 4'd0;
      result_read <= 2'd0;
    end else if (emit) begin
      read_pointer <= advance(read_pointer);
      if (head_good && head_second)
        result_read <= result_read + 2'd1;
    end
  end

endmodule
