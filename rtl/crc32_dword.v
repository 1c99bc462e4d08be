// Next CRC-32 (polynomial 0x04C11DB7, no reflection) after one dword, bit 31 first.
module crc32_dword (
  input  wire [31:0] crc_in,
  input  wire [31:0] data,
  output wire [31:0] crc_out
);

  // Unrolled shift register, folded into XOR trees by synthesis
  function [31:0] next_crc;
    input [31:0] crc;
    input [31:0] dword;
    integer bit_index;
    reg feedback;
    begin
      next_crc = crc;
      for (bit_index = 31; bit_index >= 0; bit_index = bit_index - 1) begin
        feedback = next_crc[31] ^ dword[bit_index];
        next_crc = {next_crc[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'h0);
      end
    end
  endfunction

  assign crc_out = next_crc(crc_in, data);

endmodule
