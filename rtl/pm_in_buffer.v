// Ingress buffer of one lane-slot, three beats deep, with the ready that the lane samples.
module pm_in_buffer (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,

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

  reg  [67:0] head_entry;
  reg  [67:0] back0;
  reg  [67:0] back1;
  reg  [1:0]  count;
  reg         back_write;                     // back entry that the next beat behind the head goes to
  reg         back_read;                      // oldest back entry
  reg  [1:0]  frame_channel;
  reg  [3:0]  frame_conn;
  reg  [1:0]  route_channel;                  // route of the cycle before, which granted a popped sof
  reg  [3:0]  route_conn;

  wire        head_sof = head[64];
  wire        head_eof = head[65];

  wire [67:0] lane_beat = {in_half, in_err, in_eof, in_sof, in_data};
  wire [1:0]  landing = count - pop;          // beats left ahead of a written beat
  wire        refill = pop && count[1];       // the head is taken and a back entry moves up

  assign head = head_entry;
  assign head_valid = count != 2'd0;
  assign empty = count == 2'd0;
  assign head_channel = head_sof ? leader_channel : frame_channel;
  assign head_conn = head_sof ? route_conn : frame_conn;

  // STORAGE
  // The head stays in its own register, so that the channels read registers without a
  // multiplexer. A beat goes to the head only when nothing is ahead of it, otherwise to the
  // two back entries in turn, which are written from the lane alone.
  wire head_clk;
  wire back0_clk;
  wire back1_clk;

  clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      ((in_write && landing == 2'd0) || refill),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_back0_gate (
    .clk         (core_clk),
    .enable      (in_write && landing != 2'd0 && !back_write),
    .test_enable (scan_en),
    .gated_clk   (back0_clk)
  );

  clock_gate u_back1_gate (
    .clk         (core_clk),
    .enable      (in_write && landing != 2'd0 && back_write),
    .test_enable (scan_en),
    .gated_clk   (back1_clk)
  );

  // Two or more beats held means the head refills from the back, otherwise from the lane
  always @(posedge head_clk) begin
    if (!count[1]) begin
      head_entry <= lane_beat;
    end else if (back_read) begin
      head_entry <= back1;
    end else begin
      head_entry <= back0;
    end
  end

  always @(posedge back0_clk) begin
    back0 <= lane_beat;
  end

  always @(posedge back1_clk) begin
    back1 <= lane_beat;
  end

  // Fewer than three free entries means anything but empty. Ready follows the registered
  // count, so the lane can land three beats after the buffer was last seen empty, which is
  // the depth. That drains half a beat a cycle, above the line rate of a lane.
  always @(posedge core_clk) begin
    if (!rst_n) begin
      count      <= 2'd0;
      back_write <= 1'b0;
      back_read  <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      count      <= count + in_write - pop;
      back_write <= back_write ^ (in_write && landing != 2'd0);
      back_read  <= back_read ^ refill;
      in_ready   <= count == 2'd0;
    end
  end

  // FRAME STATE
  always @(posedge core_clk) begin
    if (!rst_n) begin
      frame_granted  <= 1'b0;
      frame_arriving <= 1'b0;
      frame_channel  <= 2'd0;
      frame_conn     <= 4'd0;
      route_channel  <= 2'd0;
      route_conn     <= 4'd0;
    end else begin
      route_channel <= leader_channel;
      route_conn    <= leader;
      if (pop && head_sof) begin
        frame_channel <= route_channel;
        frame_conn    <= route_conn;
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
