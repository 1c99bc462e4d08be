// Mapping of the lane connections onto the four transport channels in both directions.
module port_map #(
  parameter LANES = 8
) (
  input  wire                 core_clk,
  input  wire                 rst_n,
  input  wire                 scan_en,

  // TRANSPORT EGRESS, CHANNEL c IN SLICE c
  input  wire [255:0]         tp_eg_data,
  input  wire [15:0]          tp_eg_conn,
  input  wire [3:0]           tp_eg_sof,
  input  wire [3:0]           tp_eg_eof,
  input  wire [3:0]           tp_eg_half,
  input  wire [3:0]           tp_eg_valid,
  output wire [3:0]           tp_eg_ready,
  output wire [63:0]          tp_eg_credit,

  // TRANSPORT INGRESS
  output wire [255:0]         tp_in_data,
  output wire [15:0]          tp_in_conn,
  output wire [3:0]           tp_in_sof,
  output wire [3:0]           tp_in_eof,
  output wire [3:0]           tp_in_half,
  output wire [3:0]           tp_in_err,
  output wire [3:0]           tp_in_valid,
  input  wire [3:0]           tp_in_ready,

  // LANE EGRESS, LANE l IN SLICE l
  output wire [64*LANES-1:0]  eg_data,
  output wire [LANES-1:0]     eg_slot,
  output wire [LANES-1:0]     eg_sof,
  output wire [LANES-1:0]     eg_eof,
  output wire [LANES-1:0]     eg_half,
  output wire [LANES-1:0]     eg_valid,
  input  wire [2*LANES-1:0]   eg_credit,

  // LANE INGRESS
  input  wire [64*LANES-1:0]  in_data,
  input  wire [LANES-1:0]     in_slot,
  input  wire [LANES-1:0]     in_sof,
  input  wire [LANES-1:0]     in_eof,
  input  wire [LANES-1:0]     in_err,
  input  wire [LANES-1:0]     in_half,
  input  wire [LANES-1:0]     in_valid,
  output wire [2*LANES-1:0]   in_ready,

  // CONFIGURATION AND STATUS
  input  wire                 cfg_loaded,
  input  wire [2*LANES-1:0]   cfg_conn_enable,
  input  wire [4*LANES-1:0]   cfg_conn_channel,
  input  wire [4*LANES-1:0]   cfg_conn_width,
  output wire [2*LANES-1:0]   conn_enable,
  output wire [2*LANES-1:0]   conn_idle,
  output wire [4*LANES-1:0]   conn_channel,
  output wire [4*LANES-1:0]   conn_width
);

  localparam N = 2 * LANES;

  // TABLE
  wire [63:0]          accept;
  wire [8*LANES-1:0]   slot_leader;
  wire [4*LANES-1:0]   slot_channel;
  wire                 port_open;
  wire                 pause_ports;
  wire                 route_hold;
  wire [N-1:0]         number_busy;
  wire [N-1:0]         slot_busy;

  // EGRESS
  wire [3:0]           beat_valid;
  wire [4*LANES-1:0]   beat_lane;
  wire [3:0]           beat_slot;
  wire [255:0]         beat_data;
  wire [3:0]           beat_sof;
  wire [3:0]           beat_eof;
  wire [3:0]           beat_half;
  wire [3:0]           beat_taken;
  wire [4*LANES-1:0]   lane_grant;            // lane l grants channel c on bit 4l+c
  wire [8*LANES-1:0]   channel_claim;
  wire [N-1:0]         claim;
  wire [63:0]          discard;
  wire [63:0]          eg_open;
  wire [63:0]          eg_held;
  wire [10*LANES-1:0]  free_slots;
  wire [N-1:0]         claimed;
  wire [N-1:0]         slot_free;
  wire [16*LANES-1:0]  best_lane;
  wire [47:0]          best_index;
  wire [15:0]          any_free;
  wire [N-1:0]         credit_slot_busy;
  wire [N-1:0]         credit_number_busy;

  // INGRESS
  wire [N-1:0]         head_valid;
  wire [N-1:0]         head_sof;
  wire [2*N-1:0]       head_channel;
  wire [4*N-1:0]       head_conn;
  wire [68*N-1:0]      head;
  wire [N-1:0]         frame_granted;
  wire [N-1:0]         frame_arriving;
  wire [N-1:0]         in_empty;
  wire [N-1:0]         group_busy;
  wire [4*N-1:0]       in_select;             // channel c takes the head of lane-slot k on bit N*c+k
  wire [N-1:0]         pop;
  wire [N-1:0]         starting;              // a popped head starts a frame
  wire [N*N-1:0]       same_group;            // lane-slots k and j share a leader, bit N*k+j
  wire [63:0]          in_held;

  pm_conn_table #(
    .LANES (LANES)
  ) u_table (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .cfg_loaded       (cfg_loaded),
    .cfg_conn_enable  (cfg_conn_enable),
    .cfg_conn_channel (cfg_conn_channel),
    .cfg_conn_width   (cfg_conn_width),
    .number_busy      (number_busy),
    .slot_busy        (slot_busy),
    .conn_enable      (conn_enable),
    .conn_idle        (conn_idle),
    .conn_channel     (conn_channel),
    .conn_width       (conn_width),
    .accept           (accept),
    .slot_leader      (slot_leader),
    .slot_channel     (slot_channel),
    .port_open        (port_open),
    .pause_ports      (pause_ports),
    .route_hold       (route_hold)
  );

  genvar c;
  genvar l;
  genvar k;

  // EGRESS CHANNELS
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_eg_channel
      pm_eg_channel #(
        .LANES (LANES)
      ) u_channel (
        .core_clk   (core_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .port_open  (port_open),
        .pause      (pause_ports),
        .tp_data    (tp_eg_data[64*c +: 64]),
        .tp_conn    (tp_eg_conn[4*c +: 4]),
        .tp_sof     (tp_eg_sof[c]),
        .tp_eof     (tp_eg_eof[c]),
        .tp_half    (tp_eg_half[c]),
        .tp_valid   (tp_eg_valid[c]),
        .tp_ready   (tp_eg_ready[c]),
        .accept     (accept[16*c +: 16]),
        .best_lane  (best_lane),
        .best_index (best_index),
        .any_free   (any_free),
        .slot_free  (slot_free),
        .beat_taken (beat_taken[c]),
        .beat_valid (beat_valid[c]),
        .beat_lane  (beat_lane[LANES*c +: LANES]),
        .beat_slot  (beat_slot[c]),
        .beat_data  (beat_data[64*c +: 64]),
        .beat_sof   (beat_sof[c]),
        .beat_eof   (beat_eof[c]),
        .beat_half  (beat_half[c]),
        .claim      (channel_claim[2*LANES*c +: 2*LANES]),
        .discard    (discard[16*c +: 16]),
        .frame_open (eg_open[16*c +: 16]),
        .held       (eg_held[16*c +: 16])
      );

      assign beat_taken[c] = |(lane_grant & {LANES{4'b0001 << c}});
    end
  endgenerate

  assign claim = channel_claim[N-1:0] | channel_claim[2*N-1:N] | channel_claim[3*N-1:2*N] | channel_claim[4*N-1:3*N];

  // LANE ARBITERS
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      pm_eg_arbiter u_arbiter (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .request      (beat_valid & {beat_lane[3*LANES+l], beat_lane[2*LANES+l], beat_lane[LANES+l], beat_lane[l]}),
        .channel_data (beat_data),
        .channel_slot (beat_slot),
        .channel_sof  (beat_sof),
        .channel_eof  (beat_eof),
        .channel_half (beat_half),
        .grant        (lane_grant[4*l +: 4]),
        .eg_data      (eg_data[64*l +: 64]),
        .eg_slot      (eg_slot[l]),
        .eg_sof       (eg_sof[l]),
        .eg_eof       (eg_eof[l]),
        .eg_half      (eg_half[l]),
        .eg_valid     (eg_valid[l])
      );
    end
  endgenerate

  // SLOTS AND CREDITS
  pm_credit #(
    .LANES (LANES)
  ) u_credit (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .eg_credit     (eg_credit),
    .claim         (claim),
    .discard       (discard),
    .slot_leader   (slot_leader),
    .conn_channel  (conn_channel),
    .tp_eg_credit  (tp_eg_credit),
    .free_slots    (free_slots),
    .claimed       (claimed),
    .slot_busy     (credit_slot_busy),
    .number_busy   (credit_number_busy)
  );

  pm_steer #(
    .LANES (LANES)
  ) u_steer (
    .core_clk    (core_clk),
    .free_slots  (free_slots),
    .claimed     (claimed),
    .slot_leader (slot_leader),
    .best_lane   (best_lane),
    .best_index  (best_index),
    .any_free    (any_free),
    .slot_free   (slot_free)
  );

  // INGRESS BUFFERS
  generate
    for (k = 0; k < N; k = k + 1) begin : g_in_slot
      pm_in_buffer u_buffer (
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .in_write       (in_valid[k/2] && in_slot[k/2] == k % 2),
        .in_data        (in_data[64*(k/2) +: 64]),
        .in_sof         (in_sof[k/2]),
        .in_eof         (in_eof[k/2]),
        .in_err         (in_err[k/2]),
        .in_half        (in_half[k/2]),
        .in_ready       (in_ready[k]),
        .leader_channel (slot_channel[2*k +: 2]),
        .leader         (slot_leader[4*k +: 4]),
        .pop            (pop[k]),
        .head_valid     (head_valid[k]),
        .head           (head[68*k +: 68]),
        .head_channel   (head_channel[2*k +: 2]),
        .head_conn      (head_conn[4*k +: 4]),
        .frame_granted  (frame_granted[k]),
        .frame_arriving (frame_arriving[k]),
        .empty          (in_empty[k])
      );

      assign head_sof[k] = head[68*k+64];
      assign pop[k] = in_select[k] || in_select[N+k] || in_select[2*N+k] || in_select[3*N+k];
      assign starting[k] = pop[k] && head_sof[k];
    end
  endgenerate

  // Frames of one wide port go out one at a time, whichever member lane they come from.
  // Leaders keep the slot, so only lane-slots of one slot are compared, each pair once.
  generate
    for (k = 0; k < N; k = k + 1) begin : g_group
      for (l = 0; l < N; l = l + 1) begin : g_other
        if (l == k) begin : g_self
          assign same_group[N*k+l] = 1'b1;
        end else if (l % 2 != k % 2) begin : g_other_slot
          assign same_group[N*k+l] = 1'b0;
        end else if (l < k) begin : g_below
          assign same_group[N*k+l] = same_group[N*l+k];
        end else begin : g_above
          reg shared;

          always @(posedge core_clk) begin
            if (!rst_n) begin
              shared <= 1'b0;
            end else begin
              shared <= slot_leader[4*l +: 4] == slot_leader[4*k +: 4];
            end
          end

          assign same_group[N*k+l] = shared;
        end
      end

      assign group_busy[k] = |(same_group[N*k +: N] & (frame_granted | starting));
    end
  endgenerate

  // INGRESS CHANNELS
  // No head is offered for two cycles after a change is applied, until the routing registers
  // and the wide-port groups have taken it.
  wire [N-1:0] head_offered = head_valid & {N{!route_hold}};

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_in_channel
      pm_in_channel #(
        .LANES   (LANES),
        .CHANNEL (c)
      ) u_channel (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .head_valid   (head_offered),
        .head_sof     (head_sof),
        .head_channel (head_channel),
        .head_conn    (head_conn),
        .head         (head),
        .group_busy   (group_busy),
        .in_flight    (pop),
        .select       (in_select[N*c +: N]),
        .tp_data      (tp_in_data[64*c +: 64]),
        .tp_conn      (tp_in_conn[4*c +: 4]),
        .tp_sof       (tp_in_sof[c]),
        .tp_eof       (tp_in_eof[c]),
        .tp_half      (tp_in_half[c]),
        .tp_err       (tp_in_err[c]),
        .tp_valid     (tp_in_valid[c]),
        .tp_ready     (tp_in_ready[c]),
        .held         (in_held[16*c +: 16])
      );
    end
  endgenerate

  // IDLE INPUTS
  generate
    for (k = 0; k < N; k = k + 1) begin : g_busy
      assign number_busy[k] = eg_open[k] || eg_open[16+k] || eg_open[32+k] || eg_open[48+k] || eg_held[k] || eg_held[16+k] || eg_held[32+k] || eg_held[48+k] || in_held[k] || in_held[16+k] || in_held[32+k] || in_held[48+k] || credit_number_busy[k];
      assign slot_busy[k] = credit_slot_busy[k] || !in_empty[k] || frame_granted[k] || frame_arriving[k];
    end
  endgenerate

endmodule
