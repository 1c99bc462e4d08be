// Descrambler for x^58 + x^39 + 1 over one 128-bit payload, bit 0 first.
module pcs_descrambler (
  input  wire [127:0] scrambled,
  input  wire [57:0]  state,       // last 58 scrambled bits received, bit 57 the newest
  output wire [127:0] data
);

  wire [185:0] history = {scrambled, state};

  genvar n;
  generate
    for (n = 0; n < 128; n = n + 1) begin : g_bit
      assign data[n] = history[58 + n] ^ history[n + 19] ^ history[n];
    end
  endgenerate

endmodule
