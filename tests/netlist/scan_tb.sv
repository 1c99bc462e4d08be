// Shifts a walking one and random bits through every scan chain of a netlist and checks each scan_out.
`timescale 1ns/1ps
module scan_tb;

  `include "scan_chains.svh"   // CHAINS, LENGTH, PARITY, TRACED, PATTERN, LONGEST

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;

  `include "dut.svh"

  // SHIFT CLOCKS
  always #5 core_clk = ~core_clk;
  always #5 fab_clk = ~fab_clk;

  // PATTERNS
  bit pattern [CHAINS][PATTERN];
  int unsigned mismatches [CHAINS];
  int unsigned checked [CHAINS];
  int first_mismatch [CHAINS];
  int unsigned misplaced [CHAINS];
  int first_misplaced [CHAINS];

  function automatic bit stream(int chain, int position);
    if (position < 0 || position >= PATTERN) begin
      return 1'b0;
    end
    return pattern[chain][position];
  endfunction

  function automatic void order_error(int chain, int position);
    if (misplaced[chain] == 0) begin
      first_misplaced[chain] = position;
    end
    misplaced[chain]++;
  endfunction

  `include "scan_order.svh"

  initial begin
    int unsigned state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 ^ (chain * 32'h9e37_79b9);
      for (int position = 0; position < PATTERN; position++) begin
        // Walking one over the first 32 bits, then xorshift data
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (position < 32) begin
          pattern[chain][position] = (position == 8 + chain % 16);
        end else begin
          pattern[chain][position] = state[31];
        end
      end
      first_mismatch[chain] = -1;
    end
  end

  // SHIFT AND CHECK
  // The bit driven in cycle k is taken at the next rising edge and reaches scan_out after LENGTH edges, so in cycle u
  // scan_out carries bit u - LENGTH of the pattern, inverted when the chain has an odd number of inversions.
  initial begin
    for (int cycle = 0; cycle < LONGEST + PATTERN; cycle++) begin
      @(negedge core_clk);
      if (cycle == PATTERN) begin
        check_order();
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (TRACED[chain] && cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (stream(chain, cycle - LENGTH[chain]) ^ PARITY[chain])) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = stream(chain, cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!TRACED[chain]) begin
        continue;
      end
      if (mismatches[chain] == 0 && misplaced[chain] == 0) begin
        $display("SCAN PASS chain %0d: %0d bits after %0d cycles, every flop in place", chain, checked[chain],
                 LENGTH[chain]);
      end else if (mismatches[chain] == 0) begin
        $display("SCAN FAIL chain %0d: %0d flops out of place, first at position %0d", chain, misplaced[chain],
                 first_misplaced[chain]);
      end else begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong, first in cycle %0d (expected after %0d cycles)",
                 chain, mismatches[chain], checked[chain], first_mismatch[chain], LENGTH[chain]);
      end
    end
    $finish;
  end

endmodule
