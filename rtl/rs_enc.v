// RS(30,26) parity of a pair of scrambled blocks, from their syndromes.
module rs_enc (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         start,         // block is valid from this cycle for three cycles
  input  wire         second,        // the block is B of its codeword
  input  wire [129:0] block,
  output reg  [39:0]  parity,        // parity symbol j in bits [10j+9:10j]
  output reg          parity_valid
);

  // MESSAGE SYNDROMES
  wire [39:0] message_sum;
  wire [39:0] parity_sum_unused;
  wire        block_done;

  rs_block_syn #(.PARITY(0)) u_block_syn (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (start),
    .block       ({20'd0, block}),
    .message_sum (message_sum),
    .parity_sum  (parity_sum_unused),
    .done        (block_done)
  );

  reg [2:0]  second_pipe;
  reg [39:0] first_sum;

  always @(posedge core_clk) begin
    if (!rst_n)
      second_pipe <= 3'd0;
    else
      second_pipe <= {second_pipe[1:0], start & second};
  end

  wire first_clk;

  clock_gate u_first_gate (
    .clk         (core_clk),
    .enable      (block_done && !second_pipe[2]),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always @(posedge first_clk) begin
    first_sum <= message_sum;
  end

  // CODEWORD SYNDROMES WITH ZERO PARITY
  wire [39:0] syndrome;

  rs_pair_syn u_pair_syn (
    .first_message  (first_sum),
    .first_parity   (40'd0),
    .second_message (message_sum),
    .second_parity  (40'd0),
    .syndrome       (syndrome)
  );

  // PARITY SOLVE
  // The parity must cancel the message syndromes: parity j = sum over i of V^-1[j][i] * S_i, where
  // V[i][j] = alpha^(i * (3 - j)). The entries of V^-1 are given as powers of alpha.
  localparam [159:0] INVERSE_LOG = {
    10'd782, 10'd713, 10'd712, 10'd779,   // i = 3, j = 3..0
    10'd716, 10'd308, 10'd14,  10'd712,   // i = 2
    10'd718, 10'd17,  10'd308, 10'd713,   // i = 1
    10'd788, 10'd718, 10'd716, 10'd782    // i = 0
  };

  wire [39:0] parity_next;

  genvar i;
  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_parity
      wire [39:0] terms;
      for (i = 0; i < 4; i = i + 1) begin : g_term
        localparam integer TERM_POWER = {22'd0, INVERSE_LOG[10 * (4 * i + j) +: 10]};

        gf1024_cmul #(.POWER(TERM_POWER)) u_term (
          .a (syndrome[10 * i +: 10]),
          .y (terms[10 * i +: 10])
        );
      end
      assign parity_next[10 * j +: 10] = terms[9:0] ^ terms[19:10] ^ terms[29:20] ^ terms[39:30];
    end
  endgenerate

  always @(posedge core_clk) begin
    if (!rst_n)
      parity_valid <= 1'b0;
    else
      parity_valid <= block_done & second_pipe[2];
  end

  wire parity_clk;

  clock_gate u_parity_gate (
    .clk         (core_clk),
    .enable      (block_done && second_pipe[2]),
    .test_enable (scan_en),
    .gated_clk   (parity_clk)
  );

  always @(posedge parity_clk) begin
    parity <= parity_next;
  end

endmodule
