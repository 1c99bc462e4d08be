// Ingress buffer of one lane-slot, three beats deep, with the ready that the lane samples.
module pm_in_buffer (
  input  wire         core_clk,
  input  wire         rst_n,

  // LANE
  input  wire         in_write,
  input  wire [63:0]  in_data,
  input  wire         in_sof,
  input  wire         in_eof,
  input  wire         in_err,
  input  wire         in_half,
  output reg          in_ready,

  // ROUTE OF A NEW FRAME
  input  wire [1:0]   leader_channel,
  input  wire [3:0]   leader,

  // HEAD
  input  wire         pop,
  output wire         head_valid,
  output wire [67:0]  head,                   // {half, err, eof, sof, data}
  output wire [1:0]   head_channel,
  output wire [3:0]   head_conn,
  output reg          frame_granted,          // sof sent on, eof not yet
  output reg          frame_arriving,         // sof written, eof not yet
  output wire         empty
);

  reg  [67:0] entry0;
  reg  [67:0] entry1;
  reg  [67:0] entry2;
  reg  [1:0]  count;
  reg  [1:0]  frame_channel;
  reg  [3:0]  frame_conn;

  wire        head_sof = head[64];
  wire        head_eof = head[65];

  wire [67:0] lane_beat = {in_half, in_err, in_eof, in_sof, in_data};
  wire [1:0]  landing = count - pop;            // entry that a written beat goes to

  assign head = entry0;
  assign head_valid = count != 2'd0;
  assign empty = count == 2'd0;
  assign head_channel = head_sof ? leader_channel : frame_channel;
  assign head_conn = head_sof ? leader : frame_conn;

  // STORAGE
  // The head stays in entry0 and the others move up on a pop, so that the channels read
  // registers without a multiplexer.
  always @(posedge core_clk) begin
    if (in_write && landing == 2'd0) begin
      entry0 <= lane_beat;
    end else if (pop) begin
      entry0 <= entry1;
    end
    if (in_write && landing == 2'd1) begin
      entry1 <= lane_beat;
    end else if (pop) begin
      entry1 <= entry2;
    end
    if (in_write && landing == 2'd2) begin
      entry2 <= lane_beat;
    end
  end

  // Fewer than three free entries means anything but empty. Ready follows the registered
  // count, so the lane can land three beats after the buffer was last seen empty, which is
  // the depth. That drains half a beat a cycle, above the line rate of a lane.
  always @(posedge core_clk) begin
    if (!rst_n) begin
      count     <= 2'd0;
      in_ready  <= 1'b0;
    end else begin
      count     <= count + in_write - pop;
      in_ready  <= count == 2'd0;
    end
  end

  // FRAME STATE
  always @(posedge core_clk) begin
    if (!rst_n) begin
      frame_granted  <= 1'b0;
      frame_arriving <= 1'b0;
      frame_channel  <= 2'd0;
      frame_conn     <= 4'd0;
    end else begin
      if (pop && head_sof) begin
        frame_channel <= leader_channel;
        frame_conn    <= leader;
      end
      if (pop) begin
        frame_granted <= !head_eof && (head_sof || frame_granted);
      end
      if (in_write) begin
        frame_arriving <= !in_eof && (in_sof || frame_arriving);
      end
    end
  end

endmodule
