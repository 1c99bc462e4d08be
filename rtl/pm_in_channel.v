// One transport ingress channel: beat-by-beat round robin over the lane-slots routed to it.
module pm_in_channel #(
  parameter LANES   = 8,
  parameter CHANNEL = 0
) (
  input  wire                     core_clk,
  input  wire                     rst_n,
  input  wire                     scan_en,

  // LANE-SLOT HEADS
  input  wire [2*LANES-1:0]       head_valid,
  input  wire [2*LANES-1:0]       head_sof,
  input  wire [4*LANES-1:0]       head_channel,
  input  wire [8*LANES-1:0]       head_conn,
  input  wire [136*LANES-1:0]     head,
  input  wire [2*LANES-1:0]       group_busy,
  input  wire [2*LANES-1:0]       in_flight,      // head already taken by some channel
  output reg  [2*LANES-1:0]       select,         // lane-slots whose head moves here this cycle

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

  // A grant is registered and its beat moves in the next cycle, when the head is popped. The
  // lane-slot sits out that cycle, which costs nothing because its buffer drains at most
  // every other cycle.

  // OUTPUT QUEUE STATE
  reg  [71:0]   entry0;                         // {conn, half, err, eof, sof, data}
  reg  [71:0]   entry1;
  reg           write_ptr;
  reg           read_ptr;
  reg  [1:0]    count;
  reg           landing;                        // select holds a grant
  wire          room = count == 2'd0 || (count == 2'd1 && !landing);

  // ROUND ROBIN
  reg  [N-1:0]  after;                          // lane-slots above the last grant
  wire [N-1:0]  request;
  wire [N-1:0]  grant;
  wire [N-1:0]  first = request & after;
  wire [N-1:0]  pick = (first != {N{1'b0}}) ? first : request;
  wire [N-1:0]  below;                          // some lower lane-slot is picked
  wire [N-1:0]  passed;                         // some lower lane-slot is granted

  genvar k;
  generate
    for (k = 0; k < N; k = k + 1) begin : g_slot
      assign request[k] = room && head_valid[k] && !in_flight[k] && head_channel[2*k +: 2] == CHANNEL && !(head_sof[k] && group_busy[k]);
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

  always @(posedge core_clk) begin
    if (!rst_n) begin
      after   <= {N{1'b0}};
      select  <= {N{1'b0}};
      landing <= 1'b0;
    end else begin
      select  <= grant;
      landing <= granted;
      if (granted) begin
        after <= passed;
      end
    end
  end

  // Beat of the selected head
  reg  [71:0]   chosen;
  integer slot_index;
  always @(*) begin
    chosen = 72'd0;
    for (slot_index = 0; slot_index < N; slot_index = slot_index + 1) begin
      chosen = chosen | ({72{select[slot_index]}} & {head_conn[4*slot_index +: 4], head[68*slot_index +: 68]});
    end
  end

  // OUTPUT QUEUE
  wire          advance = !tp_valid || tp_ready;
  wire          empty = count == 2'd0;
  wire          bypass = advance && empty;
  wire          push = landing && !bypass;
  wire          pop = advance && !empty;
  wire [71:0]   queue_head = read_ptr ? entry1 : entry0;
  wire [71:0]   next_beat = empty ? chosen : queue_head;
  wire          next_valid = !empty || landing;

  // A landing beat is written to the free entry in any case, so that the port ready only
  // decides whether the entry counts
  wire entry0_clk;
  wire entry1_clk;

  clock_gate u_entry0_gate (
    .clk         (core_clk),
    .enable      (landing && !write_ptr),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  clock_gate u_entry1_gate (
    .clk         (core_clk),
    .enable      (landing && write_ptr),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always @(posedge entry0_clk) begin
    entry0 <= chosen;
  end

  always @(posedge entry1_clk) begin
    entry1 <= chosen;
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      count     <= 2'd0;
      tp_valid  <= 1'b0;
      tp_conn   <= 4'd0;
      tp_sof    <= 1'b0;
      tp_eof    <= 1'b0;
      tp_half   <= 1'b0;
      tp_err    <= 1'b0;
    end else begin
      write_ptr <= write_ptr ^ push;
      read_ptr  <= read_ptr ^ pop;
      count     <= count + push - pop;
      if (advance) begin
        tp_valid <= next_valid;
        tp_conn  <= next_valid ? next_beat[71:68] : 4'd0;
        tp_sof   <= next_valid && next_beat[64];
        tp_eof   <= next_valid && next_beat[65];
        tp_half  <= next_valid && next_beat[67];
        tp_err   <= next_valid && next_beat[66];
      end
    end
  end

  // DATA REGISTER
  // The data register takes the port ready through four copies of valid, each for 16 bits,
  // so that the input drives few loads. An output register stays off clock gates, which
  // would launch it late.
  reg  [3:0]    valid_copy;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      valid_copy <= 4'd0;
    end else if (advance) begin
      valid_copy <= {4{next_valid}};
    end
  end

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_data
      always @(posedge core_clk) begin
        if (!valid_copy[k] || tp_ready) begin
          tp_data[16*k +: 16] <= next_beat[16*k +: 16];
        end
      end
    end
  endgenerate

  generate
    for (k = 0; k < 16; k = k + 1) begin : g_number
      assign held[k] = tp_valid && tp_conn == k || (count == 2'd2 || (count == 2'd1 && !read_ptr)) && entry0[71:68] == k || (count == 2'd2 || (count == 2'd1 && read_ptr)) && entry1[71:68] == k;
    end
  endgenerate

endmodule
