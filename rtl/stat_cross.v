// Core-side status reads and lane-down events carried into the register clock by four-phase handshakes.
module stat_cross #(
  parameter LANES = 8
) (
  // CORE SIDE
  input  wire                  core_clk,
  input  wire                  core_rst_n,
  input  wire [LANES*192-1:0]  count,
  input  wire [LANES-1:0]      st_lock,
  input  wire [LANES-1:0]      st_ready,
  input  wire [2*LANES-1:0]    conn_enable,
  input  wire [2*LANES-1:0]    conn_idle,
  input  wire [4*LANES-1:0]    conn_channel,
  input  wire [4*LANES-1:0]    conn_width,

  // FABRIC SIDE
  input  wire                  fab_clk,
  input  wire                  fab_rst_n,
  input  wire                  read_wait,       // a core-side read is in its data phase
  input  wire [6:0]            read_index,      // word address bits [8:2]
  output wire                  read_ready,
  output reg  [31:0]           read_data,
  output wire                  core_up,
  output wire [LANES-1:0]      lane_down        // pulse: the lane has left READY
);

  localparam N = 2 * LANES;

  wire              fab_ack;
  reg               fab_req;
  reg               have;
  reg               discard;
  reg  [6:0]        index_hold;               // stable from request to acknowledge
  wire              answer;
  wire              abandon;

  wire              core_req;
  reg               core_ack;
  reg               busy;
  reg               decoded;
  reg  [6:0]        index;
  reg  [LANES*6-1:0] counter_select;          // one-hot over the words being read
  reg  [N-1:0]      conn_select;
  reg               link_select;
  reg  [31:0]       sample;                   // stable from acknowledge to the next request
  reg  [31:0]       sample_next;
  wire              start;

  // CORE RESET STATE
  sync_2ff u_sync_core_up (
    .clk (fab_clk),
    .d   (core_rst_n),
    .q   (core_up)
  );

  // READ REQUEST
  sync_2ff u_sync_ack (
    .clk (fab_clk),
    .d   (core_ack),
    .q   (fab_ack)
  );

  assign answer  = fab_req && fab_ack;
  assign abandon = read_wait && !have && !core_up;

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_req <= 1'b0;
    end else if (read_wait && core_up && !have && !fab_req && !fab_ack) begin
      fab_req <= 1'b1;
    end else if (answer) begin
      fab_req <= 1'b0;
    end
  end

  always @(posedge fab_clk) begin
    if (read_wait && !fab_req && !fab_ack) begin
      index_hold <= read_index;
    end
  end

  // A read that finished with zero while the core was in reset leaves its request open until the
  // core answers after the reset, and that answer is dropped, so the handshake never breaks.
  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      discard <= 1'b0;
    end else if (answer) begin
      discard <= 1'b0;
    end else if (abandon && fab_req) begin
      discard <= 1'b1;
    end
  end

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      have <= 1'b0;
    end else if (answer && !discard && !abandon) begin
      have <= 1'b1;
    end else if (read_wait && have) begin
      have <= 1'b0;
    end
  end

  always @(posedge fab_clk) begin
    if (answer) begin
      read_data <= sample;
    end
  end

  assign read_ready = have;

  // READ ANSWER
  sync_2ff u_sync_req (
    .clk (core_clk),
    .d   (fab_req),
    .q   (core_req)
  );

  assign start = core_req && !core_ack && !busy && !decoded;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy     <= 1'b0;
      decoded  <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      busy    <= start;
      decoded <= busy;
      if (decoded) begin
        core_ack <= 1'b1;
      end else if (!core_req) begin
        core_ack <= 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (start) begin
      index <= index_hold;
    end
  end

  // WORD SELECT
  // The selects follow the index one cycle behind it, which is ready when the sample is taken
  genvar g;

  generate
    for (g = 0; g < LANES*6; g = g + 1) begin : g_counter_select
      localparam [2:0] LANE = g / 6;
      localparam [2:0] KIND = g % 6;

      always @(posedge core_clk) begin
        counter_select[g] <= index[6] && index[5:3] == LANE && index[2:0] == KIND;
      end
    end

    for (g = 0; g < N; g = g + 1) begin : g_conn_select
      localparam [3:0] CONN = g;

      always @(posedge core_clk) begin
        conn_select[g] <= index[6:4] == 3'b010 && index[3:0] == CONN;
      end
    end
  endgenerate

  always @(posedge core_clk) begin
    link_select <= !index[6] && index[5:4] != 2'b10;
  end

  integer w;
  integer n;

  // SAMPLE
  always @(*) begin
    sample_next = 32'd0;
    for (w = 0; w < LANES*6; w = w + 1) begin
      sample_next = sample_next | ({32{counter_select[w]}} & count[32*w +: 32]);
    end
    for (n = 0; n < N; n = n + 1) begin
      sample_next = sample_next | ({32{conn_select[n]}} & {22'd0, conn_width[2*n +: 2], 2'd0, conn_channel[2*n +: 2], 2'd0, conn_idle[n], conn_enable[n]});
    end
    if (link_select) begin
      sample_next[LANES-1:0]   = sample_next[LANES-1:0] | st_lock;
      sample_next[LANES+15:16] = sample_next[LANES+15:16] | st_ready;
    end
  end

  always @(posedge core_clk) begin
    if (decoded) begin
      sample <= sample_next;
    end
  end

  // LANE DOWN EVENTS
  generate
    for (g = 0; g < LANES; g = g + 1) begin : g_event
      reg  ready_before;
      reg  pending;
      reg  event_req;
      wire event_ack_core;
      wire event_req_fab;
      reg  event_ack;

      always @(posedge core_clk) begin
        if (!core_rst_n) begin
          ready_before <= 1'b0;
          pending      <= 1'b0;
          event_req    <= 1'b0;
        end else begin
          ready_before <= st_ready[g];
          if (!event_req && !event_ack_core && pending) begin
            event_req <= 1'b1;
          end else if (event_req && event_ack_core) begin
            event_req <= 1'b0;
          end
          if (ready_before && !st_ready[g]) begin
            pending <= 1'b1;
          end else if (!event_req && !event_ack_core) begin
            pending <= 1'b0;
          end
        end
      end

      sync_2ff u_sync_event_req (
        .clk (fab_clk),
        .d   (event_req),
        .q   (event_req_fab)
      );

      sync_2ff u_sync_event_ack (
        .clk (core_clk),
        .d   (event_ack),
        .q   (event_ack_core)
      );

      always @(posedge fab_clk) begin
        if (!fab_rst_n) begin
          event_ack <= 1'b0;
        end else begin
          event_ack <= event_req_fab;
        end
      end

      assign lane_down[g] = event_req_fab && !event_ack;
    end
  endgenerate

endmodule
