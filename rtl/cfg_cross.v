// Configuration table from the register clock to the core clock by a repeating four-phase handshake.
module cfg_cross #(
  parameter LANES = 8
) (
  // FABRIC SIDE
  input  wire                  fab_clk,
  input  wire                  fab_rst_n,
  input  wire [2*LANES-1:0]    reg_conn_enable,
  input  wire [4*LANES-1:0]    reg_conn_channel,
  input  wire [4*LANES-1:0]    reg_conn_width,
  input  wire [LANES-1:0]      reg_link_reset,
  input  wire [11:0]           reg_replay_timeout,

  // CORE SIDE
  input  wire                  core_clk,
  input  wire                  core_rst_n,
  output reg                   cfg_loaded,
  output reg  [2*LANES-1:0]    cfg_conn_enable,
  output reg  [4*LANES-1:0]    cfg_conn_channel,
  output reg  [4*LANES-1:0]    cfg_conn_width,
  output reg  [LANES-1:0]      cfg_link_reset,
  output reg  [11:0]           cfg_replay_timeout
);

  localparam N = 2 * LANES;
  localparam TABLE_BITS = 5 * N + LANES + 12;

  wire                  fab_ack;
  reg                   fab_req;
  reg  [TABLE_BITS-1:0] hold;               // stable from request to acknowledge
  wire                  core_req;
  reg                   core_ack;
  reg                   armed;
  reg                   take;

  // FABRIC SIDE

  sync_2ff u_sync_ack (
    .clk (fab_clk),
    .d   (core_ack),
    .q   (fab_ack)
  );

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_req <= 1'b0;
    end else if (!fab_req && !fab_ack) begin
      fab_req <= 1'b1;
    end else if (fab_req && fab_ack) begin
      fab_req <= 1'b0;
    end
  end

  always @(posedge fab_clk) begin
    if (fab_rst_n && !fab_req && !fab_ack) begin
      hold <= {reg_replay_timeout, reg_link_reset, reg_conn_width, reg_conn_channel, reg_conn_enable};
    end
  end

  // CORE SIDE
  sync_2ff u_sync_req (
    .clk (core_clk),
    .d   (fab_req),
    .q   (core_req)
  );

  // A request still high from before a core reset is acknowledged but not taken, because its
  // table was held before the reset ended. The table is taken from the next request. The take
  // is registered for its fan-out and falls in the cycle in which the acknowledge rises, while
  // the request and the table are still held. It is gated with the request again, so that the
  // capture enable comes visibly from the synchronizer.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ack <= 1'b0;
      armed    <= 1'b0;
      take     <= 1'b0;
    end else begin
      core_ack <= core_req;
      take     <= core_req && !core_ack && armed;
      if (!core_req) begin
        armed <= 1'b1;
      end
    end
  end

  // Link reset comes out of a core reset set, so that no lane starts its link before the table arrives
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_loaded         <= 1'b0;
      cfg_conn_enable    <= {N{1'b0}};
      cfg_conn_channel   <= {2*N{1'b0}};
      cfg_conn_width     <= {2*N{1'b0}};
      cfg_link_reset     <= {LANES{1'b1}};
      cfg_replay_timeout <= 12'h3FF;
    end else if (take && core_req) begin
      cfg_loaded         <= 1'b1;
      cfg_conn_enable    <= hold[N-1:0];
      cfg_conn_channel   <= hold[3*N-1:N];
      cfg_conn_width     <= hold[5*N-1:3*N];
      cfg_link_reset     <= hold[5*N+LANES-1:5*N];
      cfg_replay_timeout <= hold[TABLE_BITS-1:5*N+LANES];
    end
  end

endmodule
