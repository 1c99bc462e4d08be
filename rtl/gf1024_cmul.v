// Product of a GF(2^10) symbol and the constant alpha^POWER (field polynomial x^10 + x^3 + 1).
module gf1024_cmul #(
  parameter integer POWER = 1
) (
  input  wire [9:0] a,
  output wire [9:0] y
);

  function [9:0] alpha_power;
    input integer exponent;
    integer step;
    begin
      alpha_power = 10'd1;
      for (step = 0; step < exponent % 1023; step = step + 1)
        alpha_power = {alpha_power[8:0], 1'b0} ^ (alpha_power[9] ? 10'h009 : 10'h000);
    end
  endfunction

  // Column b of the matrix is alpha^(POWER + b)
  function [99:0] build_matrix;
    input integer power;
    integer b;
    integer j;
    reg [9:0] column;
    begin
      build_matrix = 100'd0;
      for (b = 0; b < 10; b = b + 1) begin
        column = alpha_power(power + b);
        for (j = 0; j < 10; j = j + 1)
          build_matrix[10 * j + b] = column[j];
      end
    end
  endfunction

  localparam [99:0] MATRIX = build_matrix(POWER);

  genvar j;
  generate
    for (j = 0; j < 10; j = j + 1) begin : g_bit
      assign y[j] = ^(a & MATRIX[10 * j +: 10]);
    end
  endgenerate

endmodule
