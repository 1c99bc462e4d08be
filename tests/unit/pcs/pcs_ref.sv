// Reference of the line format for the PCS testbenches: GF(2^10), RS(30,26) and the scrambler.
package pcs_ref;

  function automatic logic [9:0] gf_mul(logic [9:0] a, logic [9:0] b);
    logic [9:0] product;
    logic [9:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 10; i++) begin
      if (b[i])
        product ^= shifted;
      shifted = {shifted[8:0], 1'b0} ^ (shifted[9] ? 10'h009 : 10'h000);
    end
    return product;
  endfunction

  function automatic logic [9:0] alpha_power(int exponent);
    logic [9:0] value;
    value = 10'd1;
    for (int i = 0; i < exponent % 1023; i++)
      value = gf_mul(value, 10'd2);
    return value;
  endfunction

  // Generator coefficients g0..g3 of (x + 1)(x + a)(x + a^2)(x + a^3), monic
  function automatic logic [39:0] generator();
    logic [9:0] g [0:4];
    g[0] = 10'd1;
    for (int k = 1; k < 5; k++)
      g[k] = '0;
    for (int root = 0; root < 4; root++) begin
      logic [9:0] r;
      r = alpha_power(root);
      for (int k = 4; k > 0; k--)
        g[k] = g[k - 1] ^ gf_mul(g[k], r);
      g[0] = gf_mul(g[0], r);
    end
    return {g[3], g[2], g[1], g[0]};
  endfunction

  // Parity symbols of 26 message symbols; symbol k is message[10k+9:10k] at x^(29-k).
  // Parity symbol j (at x^(3-j)) is returned in bits [10j+9:10j].
  function automatic logic [39:0] rs_parity(logic [259:0] message);
    logic [39:0] g;
    logic [9:0]  r3, r2, r1, r0, feedback;
    g = generator();
    {r3, r2, r1, r0} = '0;
    for (int k = 0; k < 26; k++) begin
      feedback = message[10 * k +: 10] ^ r3;
      r3 = r2 ^ gf_mul(feedback, g[39:30]);
      r2 = r1 ^ gf_mul(feedback, g[29:20]);
      r1 = r0 ^ gf_mul(feedback, g[19:10]);
      r0 = gf_mul(feedback, g[9:0]);
    end
    return {r0, r1, r2, r3};
  endfunction

  function automatic logic [127:0] scramble(logic [127:0] data, inout logic [57:0] state);
    logic [185:0] history;
    history = {128'd0, state};
    for (int n = 0; n < 128; n++)
      history[58 + n] = data[n] ^ history[n + 19] ^ history[n];
    state = history[185:128];
    return history[185:58];
  endfunction

  function automatic logic [127:0] descramble(logic [127:0] scrambled, inout logic [57:0] state);
    logic [185:0] history;
    logic [127:0] data;
    history = {scrambled, state};
    for (int n = 0; n < 128; n++)
      data[n] = history[58 + n] ^ history[n + 19] ^ history[n];
    state = history[185:128];
    return data;
  endfunction

  // Block with the control flag in bit 128; a control block has h0 = 1 (bit 0)
  function automatic logic [299:0] encode(logic [128:0] block_a, logic [128:0] block_b, inout logic [57:0] state);
    logic [129:0] body_a, body_b;
    logic [39:0]  parity;
    body_a = {scramble(block_a[127:0], state), !block_a[128], block_a[128]};
    body_b = {scramble(block_b[127:0], state), !block_b[128], block_b[128]};
    parity = rs_parity({body_b, body_a});
    return {parity[39:20], body_b, parity[19:0], body_a};
  endfunction

  // Syndromes of a 300-bit line codeword, S_i in bits [10i+9:10i]
  function automatic logic [39:0] syndromes(logic [299:0] line);
    logic [9:0] symbols [0:29];
    logic [39:0] result;
    for (int k = 0; k < 13; k++) begin
      symbols[k] = line[10 * k +: 10];
      symbols[13 + k] = line[150 + 10 * k +: 10];
    end
    symbols[26] = line[139:130];
    symbols[27] = line[149:140];
    symbols[28] = line[289:280];
    symbols[29] = line[299:290];
    for (int i = 0; i < 4; i++) begin
      logic [9:0] acc;
      acc = '0;
      for (int k = 0; k < 30; k++)
        acc = gf_mul(acc, alpha_power(i)) ^ symbols[k];
      result[10 * i +: 10] = acc;
    end
    return result;
  endfunction

  // Bit offset of line symbol k (0 to 29, in order of power x^29 first) within the 300-bit codeword
  function automatic int symbol_offset(int k);
    if (k < 13)
      return 10 * k;
    if (k < 26)
      return 150 + 10 * (k - 13);
    if (k < 28)
      return 130 + 10 * (k - 26);
    return 280 + 10 * (k - 28);
  endfunction

  // 24G pattern: 75 strobes in 188 cycles, as 37 back-to-back pairs and one single
  function automatic bit strobe_24g(longint cycle);
    int phase;
    phase = int'(cycle % 188);
    for (int k = 0; k < 38; k++) begin
      int start;
      start = (k * 188) / 38;
      if (phase == start)
        return 1'b1;
      if (k < 37 && phase == start + 1)
        return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage
