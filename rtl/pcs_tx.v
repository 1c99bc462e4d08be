// Lane transmit PCS: scrambler, RS(30,26) encoder and the gearbox to 40-bit SerDes words.
module pcs_tx (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [127:0] txb_data,
  input  wire         txb_ctrl,
  input  wire         txb_valid,
  output reg          txb_ready,
  input  wire         sd_tx_strobe,
  output reg  [39:0]  sd_tx_data
);

  // The line buffer holds four blocks (two codewords), which is exactly 15 words. Block s sits in
  // bits [150s+149:150s], its parity in the top 20 of them. After reset the first codeword is two
  // idle blocks from constants, so the line is valid from the first strobe. The constants are those
  // blocks scrambled from the all-ones state, with their parity, and the scrambler state after them.
  localparam [299:0] IDLE_CODEWORD =
    300'haee3dfffffcffffc00007ffffc000080000ff751857ffbfffffffff00000ffffe0000000001;
  localparam [57:0] IDLE_STATE = 58'h3fffff3ffff0000;

  wire [599:0] line_buffer;
  reg  [3:0]   slot_busy;      // requested, being encoded or waiting to be sent
  reg  [3:0]   word_index;
  reg          first_codeword;
  reg  [1:0]   next_slot;

  // BLOCK REQUEST
  // A block is asked for once its slot is free, and at most every third cycle so that the
  // syndrome pass of the previous block has finished.
  reg  ready_delayed;
  wire request = !slot_busy[next_slot] && !txb_ready && !ready_delayed;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      txb_ready <= 1'b0;
      ready_delayed <= 1'b0;
      next_slot <= 2'd2;
    end else begin
      txb_ready <= request;
      ready_delayed <= txb_ready;
      if (request)
        next_slot <= next_slot + 2'd1;
    end
  end

  // SCRAMBLE
  // With nothing offered the block becomes idle: control header, zero payload.
  reg  [57:0]  scrambler_state;
  reg  [129:0] scrambled_block;
  reg  [1:0]   scrambled_slot;
  reg          scrambled_valid;
  wire [127:0] payload = txb_valid ? txb_data : 128'd0;
  wire         control = txb_valid ? txb_ctrl : 1'b1;
  wire [127:0] payload_scrambled;

  pcs_scrambler u_scrambler (
    .data      (payload),
    .state     (scrambler_state),
    .scrambled (payload_scrambled)
  );

  always @(posedge core_clk) begin
    if (!rst_n) begin
      scrambled_valid <= 1'b0;
      scrambled_slot <= 2'd2;
    end else begin
      scrambled_valid <= txb_ready;
      if (txb_ready)
        scrambled_slot <= next_slot - 2'd1;
    end
  end

  wire scramble_clk;

  clock_gate u_scramble_gate (
    .clk         (core_clk),
    .enable      (txb_ready || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (scramble_clk)
  );

  always @(posedge scramble_clk) begin
    if (!rst_n)
      scrambler_state <= IDLE_STATE;
    else
      scrambler_state <= payload_scrambled[127:70];
  end

  always @(posedge scramble_clk) begin
    scrambled_block <= {payload_scrambled, ~control, control};
  end

  // ENCODE
  wire [39:0] parity;
  wire        parity_valid;
  reg         parity_codeword;

  rs_enc u_rs_enc (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (scrambled_valid),
    .second       (scrambled_slot[0]),
    .block        (scrambled_block),
    .parity       (parity),
    .parity_valid (parity_valid)
  );

  always @(posedge core_clk) begin
    if (!rst_n)
      parity_codeword <= 1'b0;
    else if (scrambled_valid && scrambled_slot[0])
      parity_codeword <= scrambled_slot[1];
  end

  // LINE BUFFER WRITE
  // One gate for each block and one for the parity of each codeword
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slot
      reg  [129:0] stored_block;
      wire         block_clk;

      clock_gate u_block_gate (
        .clk         (core_clk),
        .enable      (scrambled_valid && scrambled_slot == s),
        .test_enable (scan_en),
        .gated_clk   (block_clk)
      );

      always @(posedge block_clk) begin
        stored_block <= scrambled_block;
      end

      assign line_buffer[150 * s +: 130] = stored_block;
    end

    for (s = 0; s < 2; s = s + 1) begin : g_codeword
      reg  [39:0] stored_parity;
      wire        parity_clk;

      clock_gate u_parity_gate (
        .clk         (core_clk),
        .enable      (parity_valid && parity_codeword == s),
        .test_enable (scan_en),
        .gated_clk   (parity_clk)
      );

      always @(posedge parity_clk) begin
        stored_parity <= parity;
      end

      assign line_buffer[300 * s + 130 +: 20] = stored_parity[19:0];
      assign line_buffer[300 * s + 280 +: 20] = stored_parity[39:20];
    end
  endgenerate

  // WORD OUTPUT
  // Word 3, 7, 11 and 14 hold the last bits of blocks 0 to 3, which frees the block.
  reg [3:0] slot_done;

  always @(*) begin
    slot_done = 4'd0;
    if (sd_tx_strobe) begin
      slot_done[0] = word_index == 4'd3;
      slot_done[1] = word_index == 4'd7;
      slot_done[2] = word_index == 4'd11;
      slot_done[3] = word_index == 4'd14;
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      word_index <= 4'd0;
      first_codeword <= 1'b1;
      slot_busy <= 4'b0011;
    end else begin
      if (sd_tx_strobe)
        word_index <= word_index == 4'd14 ? 4'd0 : word_index + 4'd1;
      if (slot_done[1])
        first_codeword <= 1'b0;
      slot_busy <= (slot_busy | ({3'd0, request} << next_slot)) & ~slot_done;
    end
  end

  // Word 7 of the first codeword ends with its last 20 idle bits and goes on into block 2.
  wire [599:0] line_shifted = line_buffer >> (40 * word_index);
  wire [39:0]  line_word = line_shifted[39:0];
  reg  [39:0]  idle_word;

  always @(*) begin
    case (word_index[2:0])
      3'd0:    idle_word = IDLE_CODEWORD[39:0];
      3'd1:    idle_word = IDLE_CODEWORD[79:40];
      3'd2:    idle_word = IDLE_CODEWORD[119:80];
      3'd3:    idle_word = IDLE_CODEWORD[159:120];
      3'd4:    idle_word = IDLE_CODEWORD[199:160];
      3'd5:    idle_word = IDLE_CODEWORD[239:200];
      3'd6:    idle_word = IDLE_CODEWORD[279:240];
      default: idle_word = {line_word[39:20], IDLE_CODEWORD[299:280]};
    endcase
  end

  // The strobe comes straight from the port and gates the output register.
  wire word_clk;

  clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (sd_tx_strobe),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always @(posedge word_clk) begin
    sd_tx_data <= first_codeword ? idle_word : line_word;
  end

endmodule
