// Connection table as applied in the core, with wide-port groups and idle tracking.
module pm_conn_table #(
  parameter LANES = 8
) (
  input  wire                 core_clk,
  input  wire                 rst_n,

  // REQUESTED TABLE
  input  wire                 cfg_loaded,
  input  wire [2*LANES-1:0]   cfg_conn_enable,
  input  wire [4*LANES-1:0]   cfg_conn_channel,
  input  wire [4*LANES-1:0]   cfg_conn_width,

  // ACTIVITY
  input  wire [2*LANES-1:0]   number_busy,    // frames, beats or credits of the number in flight
  input  wire [2*LANES-1:0]   slot_busy,      // lane-slot holds slots, beats or an open frame

  // APPLIED TABLE
  output reg  [2*LANES-1:0]   conn_enable,    // applied, and not taken over by a wide port
  output reg  [2*LANES-1:0]   conn_idle,
  output reg  [4*LANES-1:0]   conn_channel,
  output reg  [4*LANES-1:0]   conn_width,
  output reg  [63:0]          accept,         // channel c starts frames of number n, bit 16c+n
  output reg  [8*LANES-1:0]   slot_leader,    // leader number of each lane-slot
  output reg  [4*LANES-1:0]   slot_channel,   // applied channel of that leader
  output reg                  port_open,
  output wire                 pause_ports,    // every egress port is held not ready in the next cycle
  output wire                 route_hold      // a change was applied in the last two cycles
);

  localparam N = 2 * LANES;

  // Lowest lane of the same slot whose valid width reaches each lane-slot. A width that is
  // not aligned or runs past the last lane counts as one lane.
  function [4*N-1:0] leaders;
    input [2*N-1:0] width;
    integer slot_index;
    integer head;
    integer code;
    reg     found;
    begin
      leaders = {4*N{1'b0}};
      for (slot_index = 0; slot_index < N; slot_index = slot_index + 1) begin
        found = 1'b0;
        for (head = 0; head < LANES; head = head + 1) begin
          for (code = 0; code < 4; code = code + 1) begin
            if (!found && width[2*(2*head+slot_index%2) +: 2] == code && head % (1 << code) == 0 && head + (1 << code) <= LANES && slot_index/2 >= head && slot_index/2 < head + (1 << code)) begin
              found = 1'b1;
              leaders[4*slot_index +: 4] = 2*head + slot_index%2;
            end
          end
        end
        if (!found) begin
          leaders[4*slot_index +: 4] = slot_index;
        end
      end
    end
  endfunction

  reg  [N-1:0]   applied_enable;
  reg  [N-1:0]   accept_last;
  reg            table_settled;
  reg  [1:0]     applied_recently;
  reg  [1:0]     pause_left;                    // cycles of the pause from the next one on
  reg            ports_paused;                  // first cycle of a pause

  wire [4*N-1:0] requested_leader;
  wire [4*N-1:0] slot_leader_next;
  wire [N-1:0]   target_enable;
  wire [N-1:0]   change;
  wire [N-1:0]   ready_to_apply;
  wire [N-1:0]   apply;
  wire [N-1:0]   settled;
  wire [N-1:0]   covered;
  wire [N-1:0]   idle;
  wire [N-1:0]   accept_any;
  wire [N-1:0]   quiet;
  wire [63:0]    accept_next;
  wire [2*N-1:0] slot_channel_next;

  assign requested_leader = leaders(cfg_conn_width);
  assign route_hold = |applied_recently;
  assign pause_ports = pause_left != 2'd0;
  assign slot_leader_next = leaders(conn_width);

  genvar n;
  genvar k;
  genvar c;

  // PER CONNECTION
  generate
    for (n = 0; n < N; n = n + 1) begin : g_conn
      wire [N-1:0] group;
      wire [N-1:0] requested_group;

      for (k = 0; k < N; k = k + 1) begin : g_slot
        assign group[k] = (slot_leader[4*k +: 4] == n) || (k == n);
        assign requested_group[k] = (requested_leader[4*k +: 4] == n) || (k == n);
      end

      assign covered[n] = slot_leader[4*n +: 4] != n;
      assign change[n] = (cfg_conn_channel[2*n +: 2] != conn_channel[2*n +: 2]) || (cfg_conn_width[2*n +: 2] != conn_width[2*n +: 2]);
      assign target_enable[n] = cfg_loaded && cfg_conn_enable[n] && requested_leader[4*n +: 4] == n;
      assign settled[n] = (applied_enable[n] == target_enable[n]) && !change[n];
      assign idle[n] = !number_busy[n] && !(|(group & slot_busy));
      assign accept_any[n] = accept[n] || accept[16+n] || accept[32+n] || accept[48+n];

      // A new channel or width waits until every lane-slot that it touches has been out of
      // service for the two cycles that the accept table lags the applied enable. Idle must
      // hold in this cycle too, since a beat that reached the ingress buffer a cycle ago would
      // otherwise be granted on the old route and the connection's next frame on the new one.
      assign quiet[n] = !applied_enable[n] && !conn_enable[n] && !accept_any[n] && !accept_last[n] && conn_idle[n] && idle[n];
      assign ready_to_apply[n] = cfg_loaded && change[n] && &(quiet | ~requested_group);

      // The change is applied only in the first of three cycles in which no egress port is
      // ready, so that no frame of the connection starts across it, and none is taken before
      // the accept table follows the new enable two cycles later. The pause is set up from
      // registers a cycle ahead, which keeps the transport inputs away from the table.
      assign apply[n] = ready_to_apply[n] && ports_paused;

      assign slot_channel_next[2*n +: 2] = conn_channel[2*slot_leader_next[4*n +: 4] +: 2];

      for (c = 0; c < 4; c = c + 1) begin : g_channel
        assign accept_next[16*c+n] = conn_enable[n] && conn_channel[2*n +: 2] == c;
      end
    end

    for (n = N; n < 16; n = n + 1) begin : g_unused
      for (c = 0; c < 4; c = c + 1) begin : g_channel
        assign accept_next[16*c+n] = 1'b0;
      end
    end
  endgenerate

  // APPLIED STATE
  always @(posedge core_clk) begin
    if (!rst_n) begin
      applied_enable <= {N{1'b0}};
      conn_enable    <= {N{1'b0}};
      conn_idle      <= {N{1'b0}};
      accept         <= 64'd0;
      accept_last    <= {N{1'b0}};
      slot_leader    <= leaders({2*N{1'b0}});
      slot_channel   <= {2*N{1'b0}};
      table_settled  <= 1'b0;
      port_open      <= 1'b0;
      pause_left     <= 2'd0;
      ports_paused   <= 1'b0;
      applied_recently <= 2'b00;
    end else begin
      applied_enable <= target_enable & ~change;
      conn_enable    <= applied_enable & ~covered;
      conn_idle      <= idle;
      accept         <= accept_next;
      accept_last    <= accept_any;
      slot_leader    <= slot_leader_next;
      slot_channel   <= slot_channel_next;
      table_settled  <= cfg_loaded && &settled;
      port_open      <= port_open || table_settled;
      pause_left     <= pause_ports ? pause_left - 2'd1 : {2{|ready_to_apply}};
      ports_paused   <= pause_left == 2'd3;
      applied_recently <= {applied_recently[0], |apply};
    end
  end

  generate
    for (n = 0; n < N; n = n + 1) begin : g_apply
      always @(posedge core_clk) begin
        if (!rst_n) begin
          conn_channel[2*n +: 2] <= 2'd0;
          conn_width[2*n +: 2]   <= 2'd0;
        end else if (apply[n]) begin
          conn_channel[2*n +: 2] <= cfg_conn_channel[2*n +: 2];
          conn_width[2*n +: 2]   <= cfg_conn_width[2*n +: 2];
        end
      end
    end
  endgenerate

endmodule
