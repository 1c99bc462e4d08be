// Syndromes of a codeword from the partial syndromes of its blocks A and B.
module rs_pair_syn (
  input  wire [39:0] first_message,   // block A
  input  wire [39:0] first_parity,
  input  wire [39:0] second_message,  // block B
  input  wire [39:0] second_parity,
  output wire [39:0] syndrome
);

  // A's message symbols sit at x^29..x^17 and its parity at x^3, x^2; B's at x^16..x^4 and x^1, x^0.
  assign syndrome[9:0] = first_message[9:0] ^ first_parity[9:0] ^ second_message[9:0] ^ second_parity[9:0];

  genvar i;
  generate
    for (i = 1; i < 4; i = i + 1) begin : g_syndrome
      wire [9:0] first_message_term;
      wire [9:0] first_parity_term;
      wire [9:0] second_message_term;

      gf1024_cmul #(.POWER(17 * i)) u_first_message (.a(first_message[10 * i +: 10]), .y(first_message_term));
      gf1024_cmul #(.POWER(2 * i))  u_first_parity (.a(first_parity[10 * i +: 10]), .y(first_parity_term));
      gf1024_cmul #(.POWER(4 * i))  u_second_message (.a(second_message[10 * i +: 10]), .y(second_message_term));

      assign syndrome[10 * i +: 10] = first_message_term ^ first_parity_term ^ second_message_term ^ second_parity[10 * i +: 10];
    end
  endgenerate

endmodule
