// Round-robin choice of one egress beat a cycle for a lane among the four channels.
module pm_eg_arbiter (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // CHANNELS
  input  wire [3:0]   request,
  input  wire [255:0] channel_data,
  input  wire [3:0]   channel_slot,
  input  wire [3:0]   channel_sof,
  input  wire [3:0]   channel_eof,
  input  wire [3:0]   channel_half,
  output wire [3:0]   grant,

  // LANE
  output reg  [63:0]  eg_data,
  output reg          eg_slot,
  output reg          eg_sof,
  output reg          eg_eof,
  output reg          eg_half,
  output reg          eg_valid
);

  reg  [2:0]  last;                           // one-hot channel granted last, zero for channel 3
  wire [3:0]  after = {last[2:0], 1'b0} | {last[1:0], 2'b00} | {last[0], 3'b000};
  wire [3:0]  first = request & after;
  wire [3:0]  pick = (first != 4'd0) ? first : request;

  assign grant[0] = pick[0];
  assign grant[1] = pick[1] && !pick[0];
  assign grant[2] = pick[2] && !pick[1] && !pick[0];
  assign grant[3] = pick[3] && !pick[2] && !pick[1] && !pick[0];

  always @(posedge core_clk) begin
    if (!rst_n) begin
      last     <= 3'b000;
      eg_valid <= 1'b0;
      eg_slot  <= 1'b0;
      eg_sof   <= 1'b0;
      eg_eof   <= 1'b0;
      eg_half  <= 1'b0;
    end else begin
      eg_valid <= grant != 4'd0;
      eg_slot  <= |(grant & channel_slot);
      eg_sof   <= |(grant & channel_sof);
      eg_eof   <= |(grant & channel_eof);
      eg_half  <= |(grant & channel_half);
      if (grant != 4'd0) begin
        last <= grant[2:0];
      end
    end
  end

  // Data holds while no channel asks, which the lane ignores without eg_valid
  wire data_clk;

  clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (request != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    eg_data <= ({64{grant[0]}} & channel_data[63:0]) | ({64{grant[1]}} & channel_data[127:64]) | ({64{grant[2]}} & channel_data[191:128]) | ({64{grant[3]}} & channel_data[255:192]);
  end

endmodule
