// One transport ingress channel: beat-by-beat round robin over the lane-slots routed to it.
module pm_in_channel #(
  parameter LANES   = 8,
  parameter CHANNEL = 0
) (
  input  wire                     core_clk,
  input  wire                     rst_n,

  // LANE-SLOT HEADS
  input  wire [2*LANES-1:0]       head_valid,
  input  wire [2*LANES-1:0]       head_sof,
  input  wire [4*LANES-1:0]       head_channel,
  input  wire [8*LANES-1:0]       head_conn,
  input  wire [136*LANES-1:0]     head,
  input  wire [2*LANES-1:0]       group_busy,
  output wire [2*LANES-1:0]       grant,

  // TRANSPORT
  output reg  [63:0]              tp_data,
  output reg  [3:0]               tp_conn,
  output reg                      tp_sof,
  output reg                      tp_eof,
  output reg                      tp_half,
  output reg                      tp_err,
  output reg                      tp_valid,
  input  wire                     tp_ready,

  output wire [15:0]              held
);

  localparam N = 2 * LANES;

  reg  [71:0]   spare;                          // {conn, half, err, eof, sof, data}
  reg           spare_valid;

  // ROUND ROBIN
  reg  [N-1:0]  after;                          // lane-slots above the last grant
  wire [N-1:0]  request;
  wire [N-1:0]  first = request & after;
  wire [N-1:0]  pick = (first != {N{1'b0}}) ? first : request;
  wire [N-1:0]  below;                          // some lower lane-slot is picked
  wire [N-1:0]  passed;                         // some lower lane-slot is granted

  genvar k;
  generate
    for (k = 0; k < N; k = k + 1) begin : g_slot
      assign request[k] = !spare_valid && head_valid[k] && head_channel[2*k +: 2] == CHANNEL && !(head_sof[k] && group_busy[k]);
      if (k == 0) begin : g_first
        assign below[k] = 1'b0;
        assign passed[k] = 1'b0;
      end else begin : g_next
        assign below[k] = below[k-1] || pick[k-1];
        assign passed[k] = passed[k-1] || grant[k-1];
      end
      assign grant[k] = pick[k] && !below[k];
    end
  endgenerate

  wire          granted = request != {N{1'b0}};

  // Selected beat, {conn, half, err, eof, sof, data}
  reg  [71:0]   chosen;
  integer slot_index;
  always @(*) begin
    chosen = 72'd0;
    for (slot_index = 0; slot_index < N; slot_index = slot_index + 1) begin
      chosen = chosen | ({72{grant[slot_index]}} & {head_conn[4*slot_index +: 4], head[68*slot_index +: 68]});
    end
  end

  // PORT REGISTER AND SPARE
  // The spare takes a granted beat while the port register is held, and arbitration waits
  // for it to empty, so that the port ready reaches only register enables.
  wire          advance = !tp_valid || tp_ready;
  wire [71:0]   next_beat = spare_valid ? spare : chosen;
  wire          next_valid = spare_valid || granted;

  always @(posedge core_clk) begin
    if (!advance && granted) begin
      spare <= chosen;
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      after       <= {N{1'b0}};
      spare_valid <= 1'b0;
      tp_valid    <= 1'b0;
      tp_conn     <= 4'd0;
      tp_sof      <= 1'b0;
      tp_eof      <= 1'b0;
      tp_half     <= 1'b0;
      tp_err      <= 1'b0;
    end else begin
      if (granted) begin
        after <= passed;
      end
      if (advance) begin
        spare_valid <= 1'b0;
        tp_valid    <= next_valid;
        tp_conn     <= next_valid ? next_beat[71:68] : 4'd0;
        tp_sof      <= next_valid && next_beat[64];
        tp_eof      <= next_valid && next_beat[65];
        tp_half     <= next_valid && next_beat[67];
        tp_err      <= next_valid && next_beat[66];
      end else if (granted) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (advance && next_valid) begin
      tp_data <= next_beat[63:0];
    end
  end

  generate
    for (k = 0; k < 16; k = k + 1) begin : g_number
      assign held[k] = tp_valid && tp_conn == k || spare_valid && spare[71:68] == k;
    end
  endgenerate

endmodule
