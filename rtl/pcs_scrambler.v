// Self-synchronous scrambler x^58 + x^39 + 1 over one 128-bit payload, bit 0 first.
module pcs_scrambler (
  input  wire [127:0] data,
  input  wire [57:0]  state,       // last 58 scrambled bits, bit 57 the newest
  output reg  [127:0] scrambled
);

  // history[k] is scrambled bit k - 58 of this payload
  reg [185:0] history;
  integer n;

  always @(*) begin
    history = {128'd0, state};
    for (n = 0; n < 128; n = n + 1)
      history[58 + n] = data[n] ^ history[n + 19] ^ history[n];
    scrambled = history[185:58];
  end

endmodule
