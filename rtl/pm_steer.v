// Member lane with the most free transmit slots, lowest on a tie, for every connection number.
module pm_steer #(
  parameter LANES = 8
) (
  input  wire                 core_clk,
  input  wire [10*LANES-1:0]  free_slots,     // five bits for each lane-slot
  input  wire [2*LANES-1:0]   claimed,        // claims not yet in the counts
  input  wire [8*LANES-1:0]   slot_leader,
  output wire [16*LANES-1:0]  best_lane,      // one-hot lane for each number
  output wire [47:0]          best_index,     // the same lane as a number
  output wire [15:0]          any_free,
  output wire [2*LANES-1:0]   slot_free
);

  localparam N = 2 * LANES;

  // The counts are compared a cycle ahead and the claims of that cycle are applied to the
  // results, which takes the comparators out of the loop through the claims. A lane-slot
  // takes at most one claim a cycle, so each difference moves by at most one. Slots freed in
  // that cycle count from the cycle after.
  reg  [N-1:0]   one_free;
  reg  [N-1:0]   two_free;
  wire [N-1:0]   one_free_next;
  wire [N-1:0]   two_free_next;
  wire [5*N-1:0] held_free;                 // counts with the pending claims taken off

  always @(posedge core_clk) begin
    one_free <= one_free_next;
    two_free <= two_free_next;
  end

  genvar k;
  genvar n;
  genvar i;
  genvar j;

  // FREE SLOT FLAGS
  generate
    for (k = 0; k < N; k = k + 1) begin : g_slot
      assign held_free[5*k +: 5] = free_slots[5*k +: 5] - claimed[k];
      assign one_free_next[k] = held_free[5*k +: 5] >= 5'd1;
      assign two_free_next[k] = held_free[5*k +: 5] >= 5'd2;
      assign slot_free[k] = two_free[k] || (one_free[k] && !claimed[k]);
    end
  endgenerate

  // PAIRWISE ORDER
  // higher[LANES*i+j] for lanes j < i of one slot: lane i holds more free slots than lane j
  wire [2*LANES*LANES-1:0] higher;

  generate
    for (k = 0; k < 2; k = k + 1) begin : g_parity
      for (i = 0; i < LANES; i = i + 1) begin : g_upper
        for (j = 0; j < LANES; j = j + 1) begin : g_lower
          if (j < i) begin : g_pair
            wire [4:0] upper = held_free[5*(2*i+k) +: 5];
            wire [4:0] lower = held_free[5*(2*j+k) +: 5];
            reg        ahead0;                // upper >= lower
            reg        ahead1;                // upper >= lower + 1
            reg        ahead2;                // upper >= lower + 2

            always @(posedge core_clk) begin
              ahead0 <= upper >= lower;
              ahead1 <= upper > lower;
              ahead2 <= {1'b0, upper} >= {1'b0, lower} + 6'd2;
            end

            assign higher[LANES*LANES*k+LANES*i+j] = (claimed[2*i+k] == claimed[2*j+k]) ? ahead1 : claimed[2*i+k] ? ahead2 : ahead0;
          end else begin : g_none
            assign higher[LANES*LANES*k+LANES*i+j] = 1'b0;
          end
        end
      end
    end
  endgenerate

  // CHOICE PER NUMBER
  generate
    for (n = 0; n < N; n = n + 1) begin : g_conn
      wire [LANES-1:0] member;
      wire [LANES-1:0] has_free;

      for (i = 0; i < LANES; i = i + 1) begin : g_member
        if (i < n / 2) begin : g_below
          assign member[i] = 1'b0;
        end else begin : g_above
          assign member[i] = slot_leader[4*(2*i+n%2) +: 4] == n;
        end
        assign has_free[i] = slot_free[2*i+n%2];
      end

      // Lane i wins when it beats every lower member and ties or beats every higher one
      for (i = 0; i < LANES; i = i + 1) begin : g_lane
        wire [LANES-1:0] beats;

        for (j = 0; j < LANES; j = j + 1) begin : g_other
          if (j < i) begin : g_lower
            assign beats[j] = !member[j] || higher[LANES*LANES*(n%2)+LANES*i+j];
          end else if (j > i) begin : g_higher
            assign beats[j] = !member[j] || !higher[LANES*LANES*(n%2)+LANES*j+i];
          end else begin : g_self
            assign beats[j] = member[j];
          end
        end

        assign best_lane[LANES*n+i] = &beats;
      end

      assign any_free[n] = |(member & has_free);

      // Encoded beside the one-hot form, to keep the encoder off the classification path
      for (i = 0; i < 3; i = i + 1) begin : g_index
        wire [LANES-1:0] weight;

        for (j = 0; j < LANES; j = j + 1) begin : g_lane
          assign weight[j] = ((j >> i) & 1) == 1;
        end

        assign best_index[3*n+i] = |(best_lane[LANES*n +: LANES] & weight);
      end
    end

    for (n = N; n < 16; n = n + 1) begin : g_unused
      assign best_lane[LANES*n +: LANES] = {LANES{1'b0}};
      assign best_index[3*n +: 3] = 3'd0;
      assign any_free[n] = 1'b0;
    end
  endgenerate

endmodule
