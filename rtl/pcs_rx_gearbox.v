// Receive gearbox: bit-slip aligner and assembly of 150-bit candidate blocks from 40-bit words.
module pcs_rx_gearbox (
  input  wire         core_clk,
  input  wire         rst_n,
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

  always @(posedge core_clk) begin
    if (word_valid)
      previous_word <= word;
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      offset <= 6'd0;
      skip_word <= 1'b0;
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
  // Aligned symbol k lands at block symbol (position + k) mod 15. The last symbols of one block and
  // the first of the next can share a word.
  reg  [3:0]   position;
  reg  [149:0] assembly;
  reg  [149:0] placed;
  reg  [14:0]  placed_enable;
  reg  [149:0] completed;
  reg  [3:0]   symbol;
  wire         complete = aligned_valid && position >= 4'd11;
  integer j;

  always @(*) begin
    for (j = 0; j < 15; j = j + 1) begin
      symbol = j[3:0] >= position ? j[3:0] - position : j[3:0] + 4'd15 - position;
      case (symbol)
        4'd0:    placed[10 * j +: 10] = aligned[9:0];
        4'd1:    placed[10 * j +: 10] = aligned[19:10];
        4'd2:    placed[10 * j +: 10] = aligned[29:20];
        default: placed[10 * j +: 10] = aligned[39:30];
      endcase
      placed_enable[j] = aligned_valid && symbol < 4'd4;
      completed[10 * j +: 10] = j[3:0] >= position ? placed[10 * j +: 10] : assembly[10 * j +: 10];
    end
  end

  always @(posedge core_clk) begin
    for (j = 0; j < 15; j = j + 1) begin
      if (placed_enable[j])
        assembly[10 * j +: 10] <= placed[10 * j +: 10];
    end
    if (complete)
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
