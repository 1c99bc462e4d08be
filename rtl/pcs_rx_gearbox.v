// Receive gearbox: bit-slip aligner and assembly of 150-bit candidate blocks from 40-bit words.
module pcs_rx_gearbox (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [39:0]  word,
  input  wire         word_valid,
  input  wire         slip,            // drop one bit from the stream
  output reg  [149:0] block,
  output reg          block_valid      // block holds a new block in this cycle
);

  // BIT ALIGNER
  // The aligned word starts at bit 'offset' of the previous word. A slip past bit 39 leaves offset 0
  // and drops the next aligned word, which removes exactly one bit.
  reg  [39:0] previous_word;
  reg  [5:0]  offset;
  reg         skip_word;
  wire [79:0] pair = {word, previous_word};
  wire [79:0] pair_shifted = pair >> offset;
  wire [39:0] aligned = pair_shifted[39:0];
  wire        aligned_valid = word_valid && !skip_word;

  wire word_clk;

  clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always @(posedge word_clk) begin
    previous_word <= word;
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      offset <= 6'd0;
      skip_word <= 1'b1;                  // the previous word is unknown until one arrives
    end else begin
      if (slip && offset == 6'd39) begin
        offset <= 6'd0;
        skip_word <= 1'b1;
      end else begin
        if (slip)
          offset <= offset + 6'd1;
        if (word_valid)
          skip_word <= 1'b0;
      end
    end
  end

  // BLOCK ASSEMBLY
  // The last 14 aligned symbols are kept in arrival order, the newest on top. A block is complete
  // when the word holds its last symbol, and the symbols of the word after that one (excess, 0 to 3)
  // start the next block.
  reg  [3:0]   position;           // symbols of the current block before this word
  reg  [139:0] history;
  reg  [149:0] completed;
  wire [179:0] stream = {aligned, history};
  wire         complete = aligned_valid && position >= 4'd11;
  wire         assembly_clk;
  wire         block_clk;

  clock_gate u_assembly_gate (
    .clk         (core_clk),
    .enable      (aligned_valid),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  always @(posedge assembly_clk) begin
    history <= stream[179:40];
  end

  always @(*) begin
    case (position[1:0])
      2'd3:    completed = stream[179:30];   // position 11, no excess
      2'd0:    completed = stream[169:20];
      2'd1:    completed = stream[159:10];
      default: completed = stream[149:0];    // position 14, three symbols of excess
    endcase
  end

  clock_gate u_block_gate (
    .clk         (core_clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always @(posedge block_clk) begin
    block <= completed;
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      position <= 4'd0;
      block_valid <= 1'b0;
    end else begin
      block_valid <= complete;
      if (aligned_valid)
        position <= position >= 4'd11 ? position - 4'd11 : position + 4'd4;
    end
  end

endmodule
