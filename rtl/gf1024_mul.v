// Product of two GF(2^10) symbols (field polynomial x^10 + x^3 + 1).
module gf1024_mul (
  input  wire [9:0] a,
  input  wire [9:0] b,
  output wire [9:0] y
);

  function [9:0] alpha_power;
    input integer exponent;
    integer step;
    begin
      alpha_power = 10'd1;
      for (step = 0; step < exponent; step = step + 1)
        alpha_power = {alpha_power[8:0], 1'b0} ^ (alpha_power[9] ? 10'h009 : 10'h000);
    end
  endfunction

  // Row j holds bit j of x^k mod the field polynomial, k = 0 to 18
  function [189:0] build_reduction;
    input integer unused;
    integer k;
    integer j;
    reg [9:0] column;
    begin
      build_reduction = 190'd0;
      for (k = 0; k < 19; k = k + 1) begin
        column = alpha_power(k);
        for (j = 0; j < 10; j = j + 1)
          build_reduction[19 * j + k] = column[j];
      end
    end
  endfunction

  localparam [189:0] REDUCTION = build_reduction(0);

  // PARTIAL PRODUCTS
  wire [18:0] product;

  genvar i;
  genvar k;
  generate
    for (k = 0; k < 19; k = k + 1) begin : g_product
      wire [9:0] terms;
      for (i = 0; i < 10; i = i + 1) begin : g_term
        if (k - i >= 0 && k - i < 10) begin : g_used
          assign terms[i] = a[i] & b[k - i];
        end else begin : g_unused
          assign terms[i] = 1'b0;
        end
      end
      assign product[k] = ^terms;
    end
  endgenerate

  // REDUCTION
  genvar j;
  generate
    for (j = 0; j < 10; j = j + 1) begin : g_bit
      assign y[j] = ^(product & REDUCTION[19 * j +: 19]);
    end
  endgenerate

endmodule
