// Wrapping 32-bit event counters of every lane, in the core domain.
module lane_counters #(
  parameter LANES = 8
) (
  input  wire                  core_clk,
  input  wire                  rst_n,

  input  wire [LANES-1:0]      st_cw_corrected,
  input  wire [LANES-1:0]      st_cw_bad,
  input  wire [LANES-1:0]      st_pkt_crc,
  input  wire [LANES-1:0]      st_nak,
  input  wire [LANES-1:0]      st_replay,
  input  wire [LANES-1:0]      st_frame_err,

  output wire [LANES*192-1:0]  count          // lane l, counter k at word 6l+k
);

  localparam KINDS = 6;

  // EVENTS IN COUNTER ORDER
  // The pulses come from lanes up to a few hundred microns away, so they are registered here
  // before they reach the counters' carry logic.
  wire [LANES*KINDS-1:0] event_in;
  reg  [LANES*KINDS-1:0] event_pulse;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      event_pulse <= {LANES*KINDS{1'b0}};
    end else begin
      event_pulse <= event_in;
    end
  end

  genvar l;
  genvar k;
  genvar b;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      assign event_in[KINDS*l+0] = st_cw_corrected[l];
      assign event_in[KINDS*l+1] = st_cw_bad[l];
      assign event_in[KINDS*l+2] = st_pkt_crc[l];
      assign event_in[KINDS*l+3] = st_nak[l];
      assign event_in[KINDS*l+4] = st_replay[l];
      assign event_in[KINDS*l+5] = st_frame_err[l];
    end
  endgenerate

  // COUNTERS
  // Each counter is two 16-bit halves. A flag that the low half is all ones is kept beside it, so
  // that the high half's carry comes from a flop and not through the low half. Each half's carry
  // is written out bit by bit, so that it is built as a tree rather than as a chain.
  generate
    for (k = 0; k < LANES*KINDS; k = k + 1) begin : g_count
      reg  [15:0] low;
      reg  [15:0] high;
      reg         low_full;
      wire [15:0] low_carry;
      wire [15:0] high_carry;

      for (b = 0; b < 16; b = b + 1) begin : g_carry
        if (b == 0) begin : g_first
          assign low_carry[b]  = 1'b1;
          assign high_carry[b] = 1'b1;
        end else begin : g_next
          assign low_carry[b]  = &low[b-1:0];
          assign high_carry[b] = &high[b-1:0];
        end
      end

      always @(posedge core_clk) begin
        if (!rst_n) begin
          low      <= 16'd0;
          high     <= 16'd0;
          low_full <= 1'b0;
        end else if (event_pulse[k]) begin
          low      <= low ^ low_carry;
          low_full <= low == 16'hFFFE;
          if (low_full) begin
            high <= high ^ high_carry;
          end
        end
      end

      assign count[32*k+31:32*k] = {high, low};
    end
  endgenerate

endmodule
