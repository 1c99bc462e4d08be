// Partial syndromes of one 150-bit block, five message symbols a cycle over three cycles.
module rs_block_syn #(
  parameter PARITY = 1                // 0: no parity symbols, parity_sum is zero
) (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         start,          // block is valid from this cycle for three cycles
  input  wire [149:0] block,
  output wire [39:0]  message_sum,    // S0..S3 of the 13 message symbols, last one at x^0
  output wire [39:0]  parity_sum,     // S0..S3 of the two parity symbols, last one at x^0
  output reg          done
);

  // CONTROL
  reg second_step;
  reg third_step;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      second_step <= 1'b0;
      third_step <= 1'b0;
      done <= 1'b0;
    end else begin
      second_step <= start;
      third_step <= second_step;
      done <= third_step;
    end
  end

  // WINDOW SELECT
  // The first window is padded with two zero symbols in front, so that every step is the same Horner step.
  reg [49:0] window;

  always @(*) begin
    if (start)
      window = {block[29:0], 20'd0};
    else if (second_step)
      window = block[79:30];
    else
      window = block[129:80];
  end

  // window[9:0] is the earliest symbol and takes the highest power
  wire [9:0] c0 = window[9:0];
  wire [9:0] c1 = window[19:10];
  wire [9:0] c2 = window[29:20];
  wire [9:0] c3 = window[39:30];
  wire [9:0] c4 = window[49:40];

  // HORNER STEP PER SYNDROME
  reg  [39:0] accumulator;
  wire [39:0] next_sum;
  wire [39:0] parity_next;

  assign next_sum[9:0] = (start ? 10'd0 : accumulator[9:0]) ^ c0 ^ c1 ^ c2 ^ c3 ^ c4;
  assign parity_next[9:0] = block[139:130] ^ block[149:140];

  genvar i;
  generate
    for (i = 1; i < 4; i = i + 1) begin : g_syndrome
      wire [9:0] carried;
      wire [9:0] term0;
      wire [9:0] term1;
      wire [9:0] term2;
      wire [9:0] term3;
      wire [9:0] parity_term;

      gf1024_cmul #(.POWER(5 * i)) u_carry (.a(accumulator[10 * i +: 10]), .y(carried));
      gf1024_cmul #(.POWER(4 * i)) u_term0 (.a(c0), .y(term0));
      gf1024_cmul #(.POWER(3 * i)) u_term1 (.a(c1), .y(term1));
      gf1024_cmul #(.POWER(2 * i)) u_term2 (.a(c2), .y(term2));
      gf1024_cmul #(.POWER(i))     u_term3 (.a(c3), .y(term3));
      gf1024_cmul #(.POWER(i))     u_parity (.a(block[139:130]), .y(parity_term));

      assign next_sum[10 * i +: 10] = (start ? 10'd0 : carried) ^ term0 ^ term1 ^ term2 ^ term3 ^ c4;
      assign parity_next[10 * i +: 10] = parity_term ^ block[149:140];
    end
  endgenerate

  wire accumulator_clk;

  clock_gate u_accumulator_gate (
    .clk         (core_clk),
    .enable      (start || second_step || third_step),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always @(posedge accumulator_clk) begin
    accumulator <= next_sum;
  end

  // The parity symbols are taken in the second step, while the block is still held.
  generate
    if (PARITY) begin : g_parity
      reg  [39:0] parity_q;
      wire        parity_clk;

      clock_gate u_parity_gate (
        .clk         (core_clk),
        .enable      (second_step),
        .test_enable (scan_en),
        .gated_clk   (parity_clk)
      );

      always @(posedge parity_clk) begin
        parity_q <= parity_next;
      end

      assign parity_sum = parity_q;
    end else begin : g_no_parity
      assign parity_sum = 40'd0;
    end
  endgenerate

  assign message_sum = accumulator;

endmodule
