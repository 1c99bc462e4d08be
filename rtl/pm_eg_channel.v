// One transport egress channel: input buffer, frame tracking and steering to a lane.
module pm_eg_channel #(
  parameter LANES = 8
) (
  input  wire                 core_clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire                 port_open,
  input  wire                 pause,          // not ready in the next cycle

  // TRANSPORT
  input  wire [63:0]          tp_data,
  input  wire [3:0]           tp_conn,
  input  wire                 tp_sof,
  input  wire                 tp_eof,
  input  wire                 tp_half,
  input  wire                 tp_valid,
  output reg                  tp_ready,

  // TABLE AND SLOTS
  input  wire [15:0]          accept,
  input  wire [16*LANES-1:0]  best_lane,
  input  wire [47:0]          best_index,
  input  wire [15:0]          any_free,
  input  wire [2*LANES-1:0]   slot_free,

  // STEERED BEAT
  input  wire                 beat_taken,
  output reg                  beat_valid,
  output reg  [LANES-1:0]     beat_lane,      // one-hot
  output reg                  beat_slot,
  output reg  [63:0]          beat_data,
  output reg                  beat_sof,
  output reg                  beat_eof,
  output reg                  beat_half,

  // ACCOUNTING
  output wire [2*LANES-1:0]   claim,
  output wire [15:0]          discard,
  output reg  [15:0]          frame_open,
  output wire [15:0]          held
);

  // INPUT BUFFER
  // The head's number and flags always sit in entry0, so that classification starts straight
  // from registers. The port writes whichever entry is free whenever ready is high, and valid
  // only steers the flags. Data goes to two entries in turn, written from the port alone, and
  // is read only by the beat register. While ready is high the entry that data_write names is
  // free, so its clock gate opens on ready alone and the port's valid stays off the gate's
  // enable, which sets up early on a clock that arrives early.
  reg  [6:0]  entry0;                         // {half, eof, sof, conn}
  reg  [6:0]  entry1;
  reg         valid0;
  reg         valid1;
  reg  [63:0] data0;
  reg  [63:0] data1;
  reg         data_write;
  reg         data_read;

  wire        push = tp_valid && tp_ready;
  wire        take;
  wire [6:0]  port_beat = {tp_half, tp_eof, tp_sof, tp_conn};
  wire [6:0]  head = entry0;
  wire [63:0] head_data = data_read ? data1 : data0;
  wire        full_next = !take && (valid1 || (valid0 && push));

  always @(posedge core_clk) begin
    if (take || !valid0) begin
      entry0 <= (take && valid1) ? entry1 : port_beat;
    end
    if ((take && valid1) || (!take && valid0 && !valid1)) begin
      entry1 <= port_beat;
    end
  end

  wire data0_clk;
  wire data1_clk;

  clock_gate u_data0_gate (
    .clk         (core_clk),
    .enable      (tp_ready && !data_write),
    .test_enable (scan_en),
    .gated_clk   (data0_clk)
  );

  clock_gate u_data1_gate (
    .clk         (core_clk),
    .enable      (tp_ready && data_write),
    .test_enable (scan_en),
    .gated_clk   (data1_clk)
  );

  always @(posedge data0_clk) begin
    data0 <= tp_data;
  end

  always @(posedge data1_clk) begin
    data1 <= tp_data;
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      valid0     <= 1'b0;
      valid1     <= 1'b0;
      data_write <= 1'b0;
      data_read  <= 1'b0;
      tp_ready   <= 1'b0;
    end else begin
      valid0     <= take ? (valid1 || push) : (valid0 || push);
      valid1     <= full_next;
      data_write <= data_write ^ push;
      data_read  <= data_read ^ take;
      tp_ready   <= port_open && !pause && !full_next;
    end
  end

  // CLASSIFICATION
  reg  [15:0] delivering;
  reg  [47:0] beat_index;                     // beats since sof, modulo 8
  reg  [47:0] frame_lane;

  wire [3:0]  number = head[3:0];
  wire        head_valid = valid0;
  wire        head_sof = head[4];
  wire        head_eof = head[5];
  wire        head_half = head[6];
  wire        is_open = frame_open[number];
  wire [2:0]  open_lane = frame_lane[3*number +: 3];
  wire        deliver = head_sof ? accept[number] : is_open && delivering[number];
  wire [2:0]  index = head_sof ? 3'd0 : beat_index[3*number +: 3];
  wire        slot_start = (head_sof || is_open) && index == 3'd0;
  wire        room = head_sof ? any_free[number] : slot_free[2*open_lane + number[0]];
  wire        stall = deliver && slot_start && !room;
  wire        take_deliver;
  wire        beat_free = !beat_valid || beat_taken;
  wire [LANES-1:0] target;
  wire [2:0]  target_index = head_sof ? best_index[3*number +: 3] : open_lane;

  assign take = head_valid && !stall && (!deliver || beat_free);
  assign take_deliver = take && deliver;

  genvar i;
  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_target
      assign target[i] = head_sof ? best_lane[LANES*number + i] : open_lane == i;
      assign claim[2*i] = take_deliver && slot_start && target[i] && !number[0];
      assign claim[2*i+1] = take_deliver && slot_start && target[i] && number[0];
    end

    for (i = 0; i < 16; i = i + 1) begin : g_number
      assign discard[i] = take && !deliver && slot_start && number == i;
      assign held[i] = valid0 && entry0[3:0] == i || valid1 && entry1[3:0] == i;
    end
  endgenerate

  integer entry;

  // A beat without sof and without an open frame is dropped and changes nothing
  always @(posedge core_clk) begin
    if (!rst_n) begin
      frame_open <= 16'd0;
      delivering <= 16'd0;
      beat_index <= 48'd0;
      frame_lane <= 48'd0;
    end else if (take && (head_sof || is_open)) begin
      // Constant part-selects in a loop, since some readers mishandle a variable one under a reset branch
      for (entry = 0; entry < 16; entry = entry + 1) begin
        if (number == entry) begin
          frame_open[entry]          <= !head_eof;
          delivering[entry]          <= deliver;
          beat_index[3*entry +: 3]   <= index + 3'd1;
          frame_lane[3*entry +: 3]   <= target_index;
        end
      end
    end
  end

  // STEERED BEAT
  // The register loads the head whenever it is free, so that only the valid bit waits for
  // the classification.
  always @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_lane  <= {LANES{1'b0}};
      beat_slot  <= 1'b0;
      beat_sof   <= 1'b0;
      beat_eof   <= 1'b0;
      beat_half  <= 1'b0;
    end else if (beat_free) begin
      beat_valid <= take_deliver;
      beat_lane  <= target;
      beat_slot  <= number[0];
      beat_sof   <= head_sof;
      beat_eof   <= head_eof;
      beat_half  <= head_half;
    end
  end

  wire beat_clk;

  clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (beat_free),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always @(posedge beat_clk) begin
    beat_data <= head_data;
  end

endmodule
