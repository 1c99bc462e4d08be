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
  wire [LANES*KINDS-1:0] event_pulse;

  genvar l;
  genvar k;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      assign event_pulse[KINDS*l+0] = st_cw_corrected[l];
      assign event_pulse[KINDS*l+1] = st_cw_bad[l];
      assign event_pulse[KINDS*l+2] = st_pkt_crc[l];
      assign event_pulse[KINDS*l+3] = st_nak[l];
      assign event_pulse[KINDS*l+4] = st_replay[l];
      assign event_pulse[KINDS*l+5] = st_frame_err[l];
    end
  endgenerate

  // COUNTERS
  generate
    for (k = 0; k < LANES*KINDS; k = k + 1) begin : g_count
      reg [31:0] value;

      always @(posedge core_clk) begin
        if (!rst_n) begin
          value <= 32'd0;
        end else if (event_pulse[k]) begin
          value <= value + 32'd1;
        end
      end

      assign count[32*k+31:32*k] = value;
    end
  endgenerate

endmodule
