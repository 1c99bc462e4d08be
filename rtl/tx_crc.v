// Next packet CRC after one or two dwords (dword 0 first), as an XOR matrix for a shallow tree.
module tx_crc #(
  parameter DWORDS = 2
) (
  input  wire [31:0] crc_in,
  input  wire [32*DWORDS-1:0] data,
  output wire [31:0] crc_out
);

  localparam WIDTH = 32 * (DWORDS + 1);

  // The CRC is linear in {data, crc_in}, so column k of its matrix is the CRC
  // of unit vector k. The columns fold to constants in synthesis, and each
  // output bit becomes one reduction XOR instead of the shift chain, which
  // synthesis leaves about ten XOR levels deep for each dword.
  wire [WIDTH-1:0] vector = {data, crc_in};
  wire [31:0]      column [0:WIDTH-1];

  genvar k;
  genvar j;

  generate
    for (k = 0; k < WIDTH; k = k + 1) begin : gen_column
      wire [WIDTH-1:0] unit = {{(WIDTH-1){1'b0}}, 1'b1} << k;
      wire [31:0] after_first;

      crc32_dword u_first (
        .crc_in  (unit[31:0]),
        .data    (unit[63:32]),
        .crc_out (after_first)
      );

      if (DWORDS == 2) begin : gen_second
        crc32_dword u_second (
          .crc_in  (after_first),
          .data    (unit[WIDTH-1:64]),
          .crc_out (column[k])
        );
      end else begin : gen_single
        assign column[k] = after_first;
      end
    end

    for (j = 0; j < 32; j = j + 1) begin : gen_row
      wire [WIDTH-1:0] row;

      for (k = 0; k < WIDTH; k = k + 1) begin : gen_bit
        assign row[k] = column[k][j];
      end

      assign crc_out[j] = ^(row & vector);
    end
  endgenerate

endmodule
