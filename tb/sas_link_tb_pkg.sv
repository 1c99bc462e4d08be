// Frame content, CRC and Reed-Solomon functions shared by the sas_link testbench.
`timescale 1ns/1ps

package sas_link_tb_pkg;

  // FRAME FATES
  localparam int FATE_MUST = 0;       // must arrive whole and good
  localparam int FATE_MAY = 1;        // may be lost whole, or cut short with an err beat

  typedef struct packed {
    logic [31:0] tag;                 // dword 0: source connection and serial number
    logic [31:0] crc;                 // last dword as sent
    logic [31:0] length;              // dwords, CRC included
    logic [31:0] fate;
    logic        bad_crc;             // sent with a wrong frame CRC, so err is expected
    logic [63:0] sent_cycle;
  } frame_t;

  // CRC-32, polynomial 0x04C11DB7, dword taken bit 31 first
  function automatic logic [31:0] crc32_next(logic [31:0] crc, logic [31:0] dword);
    logic feedback;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[31] ^ dword[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'h0);
    end
    return crc;
  endfunction

  // Payload dword of a frame, a hash of its tag and position
  function automatic logic [31:0] frame_body(logic [31:0] tag, int index);
    logic [31:0] x;
    x = tag ^ (32'(index) * 32'h9E3779B9) ^ 32'h5BD1E995;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] frame_dword(frame_t frame, int index);
    if (index == 0) return frame.tag;
    if (index == int'(frame.length) - 1) return frame.crc;
    return frame_body(frame.tag, index);
  endfunction

  // Frame CRC over every dword but the last, with final inversion
  function automatic logic [31:0] frame_crc(logic [31:0] tag, int length);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    crc = crc32_next(crc, tag);
    for (int i = 1; i < length - 1; i++) begin
      crc = crc32_next(crc, frame_body(tag, i));
    end
    return ~crc;
  endfunction

  // Packet CRC over the first count dwords of a packet
  function automatic logic [31:0] packet_crc(logic [31:0] dwords [20], int count);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc32_next(crc, dwords[i]);
    end
    return ~crc;
  endfunction

  // GF(2^10) WITH x^10 + x^3 + 1
  function automatic logic [9:0] gf_mul(logic [9:0] a, logic [9:0] b);
    logic [19:0] product;
    product = '0;
    for (int i = 0; i < 10; i++) begin
      if (b[i]) product = product ^ (20'(a) << i);
    end
    for (int i = 19; i >= 10; i--) begin
      if (product[i]) product = product ^ (20'h409 << (i - 10));
    end
    return product[9:0];
  endfunction

  // Log and antilog tables, for arithmetic at run time. Inlined calls of gf_mul in unrolled loops
  // would make the compiled bench far larger.
  logic [9:0] gf_exp [1023];
  int         gf_log [1024];

  function automatic void gf_tables();
    logic [9:0] value;
    value = 10'd1;
    for (int e = 0; e < 1023; e++) begin
      gf_exp[e] = value;
      gf_log[value] = e;
      value = {value[8:0], 1'b0} ^ (value[9] ? 10'h009 : 10'h000);
    end
    gf_log[0] = -1;
  endfunction

  function automatic logic [9:0] gf_times(logic [9:0] a, logic [9:0] b);
    if (a == 10'd0 || b == 10'd0) return 10'd0;
    return gf_exp[(gf_log[a] + gf_log[b]) % 1023];
  endfunction

  function automatic logic [9:0] gf_inverse(logic [9:0] a);
    return gf_exp[(1023 - gf_log[a]) % 1023];
  endfunction

  // Weight of point i in the Lagrange identity over four distinct points x, 1 / prod (x[i] + x[m]).
  // The four weights w give sum w[i] x[i]^j = 0 for j = 0, 1, 2 and 1 for j = 3, so they span the
  // null space of the 3 x 4 Vandermonde matrix of the points.
  function automatic logic [9:0] null_weight(logic [9:0] x [4], int i);
    logic [9:0] product;
    product = 10'd1;
    for (int m = 0; m < 4; m++) if (m != i) product = gf_times(product, x[i] ^ x[m]);
    return gf_inverse(product);
  endfunction

  // Power sum of y[i] x[i]^j over the first count points, which is syndrome S_j of those errors
  function automatic logic [9:0] power_sum(logic [9:0] x [4], logic [9:0] y [4], int count, int j);
    logic [9:0] sum;
    sum = '0;
    for (int i = 0; i < count; i++) begin
      if (y[i] != 10'd0) sum = sum ^ gf_exp[(gf_log[y[i]] + j * gf_log[x[i]]) % 1023];
    end
    return sum;
  endfunction

  // Generator (x + 1)(x + a)(x + a^2)(x + a^3), coefficients of x^0 to x^3
  function automatic logic [39:0] rs_generator();
    logic [9:0] poly [5];
    logic [9:0] root;
    poly[0] = 10'd1;
    for (int k = 1; k < 5; k++) poly[k] = '0;
    root = 10'd1;
    for (int r = 0; r < 4; r++) begin
      for (int k = 4; k > 0; k--) begin
        poly[k] = poly[k-1] ^ gf_mul(root, poly[k]);
      end
      poly[0] = gf_mul(root, poly[0]);
      root = gf_mul(root, 10'd2);
    end
    return {poly[3], poly[2], poly[1], poly[0]};
  endfunction

  // Parity bits 0 to 39 of a codeword from its 260 message bits, bit 0 sent first
  function automatic logic [39:0] rs_parity(logic [259:0] message, logic [39:0] generator);
    logic [9:0] remainder [4];
    logic [9:0] symbol;
    logic [9:0] feedback;
    logic [39:0] parity;
    for (int j = 0; j < 4; j++) remainder[j] = '0;
    for (int k = 0; k < 26; k++) begin
      symbol = message[10*k +: 10];
      feedback = symbol ^ remainder[3];
      remainder[3] = remainder[2] ^ gf_mul(feedback, generator[30 +: 10]);
      remainder[2] = remainder[1] ^ gf_mul(feedback, generator[20 +: 10]);
      remainder[1] = remainder[0] ^ gf_mul(feedback, generator[10 +: 10]);
      remainder[0] = gf_mul(feedback, generator[0 +: 10]);
    end
    // parity symbol j is the coefficient of x^(3-j)
    for (int j = 0; j < 4; j++) parity[10*j +: 10] = remainder[3-j];
    return parity;
  endfunction

endpackage
