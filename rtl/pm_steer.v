// Member lane with the most free transmit slots, lowest on a tie, for every connection number.
module pm_steer #(
  parameter LANES = 8
) (
  input  wire [10*LANES-1:0]  free_slots,     // five bits for each lane-slot
  input  wire [8*LANES-1:0]   slot_leader,
  output wire [16*LANES-1:0]  best_lane,      // one-hot lane for each number
  output wire [47:0]          best_index,     // the same lane as a number
  output wire [15:0]          any_free
);

  localparam N = 2 * LANES;

  genvar n;
  genvar i;
  genvar j;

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
        assign has_free[i] = free_slots[5*(2*i+n%2) +: 5] != 5'd0;
      end

      // Lane i wins when it beats every lower member and ties or beats every higher one
      for (i = 0; i < LANES; i = i + 1) begin : g_lane
        wire [LANES-1:0] beats;

        for (j = 0; j < LANES; j = j + 1) begin : g_other
          if (j < i) begin : g_lower
            assign beats[j] = !member[j] || free_slots[5*(2*i+n%2) +: 5] > free_slots[5*(2*j+n%2) +: 5];
          end else if (j > i) begin : g_higher
            assign beats[j] = !member[j] || free_slots[5*(2*i+n%2) +: 5] >= free_slots[5*(2*j+n%2) +: 5];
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
