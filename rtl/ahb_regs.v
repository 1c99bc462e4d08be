// AHB-Lite register slave on the fabric clock, with the configuration table and the interrupt.
module ahb_regs #(
  parameter LANES = 8
) (
  input  wire                  fab_clk,
  input  wire                  rst_n,

  // AHB-LITE
  input  wire                  ahb_hsel,
  input  wire [11:0]           ahb_haddr,
  input  wire [1:0]            ahb_htrans,
  input  wire                  ahb_hwrite,
  input  wire [2:0]            ahb_hsize,
  input  wire [31:0]           ahb_hwdata,
  input  wire                  ahb_hready,
  output wire [31:0]           ahb_hrdata,
  output wire                  ahb_hreadyout,
  output wire                  ahb_hresp,
  output wire                  ahb_irq,

  // CONFIGURATION
  output reg  [2*LANES-1:0]    reg_conn_enable,
  output reg  [4*LANES-1:0]    reg_conn_channel,
  output reg  [4*LANES-1:0]    reg_conn_width,
  output reg  [LANES-1:0]      reg_link_reset,
  output reg  [11:0]           reg_replay_timeout,

  // CORE-SIDE STATUS
  output wire                  stat_read_wait,
  output wire [6:0]            stat_read_index,
  input  wire                  stat_read_ready,
  input  wire [31:0]           stat_read_data,
  input  wire                  stat_core_up,
  input  wire [LANES-1:0]      stat_lane_down
);

  localparam       N          = 2 * LANES;
  localparam [7:0] LANE_COUNT = LANES;
  localparam [4:0] CONN_COUNT = N;

  // Word addresses
  localparam [9:0] WORD_ID             = 10'h000;
  localparam [9:0] WORD_LINK_RESET     = 10'h001;
  localparam [9:0] WORD_REPLAY_TIMEOUT = 10'h002;
  localparam [9:0] WORD_IRQ_STATUS     = 10'h003;
  localparam [9:0] WORD_IRQ_ENABLE     = 10'h004;
  localparam [9:0] WORD_LINK_STATUS    = 10'h005;

  // ADDRESS PHASE
  // These flops have no reset, because an address phase must be taken while the registers are
  // still in reset, including the first cycle after fab_rst_n rises. In reset a phase is held
  // through the next three edges, which covers the release of the reset synchronizer and tree,
  // and is dropped at the fourth. So neither a phase taken early in a long reset nor an unknown
  // one at power-up can hold hreadyout low, also where the bus's hready is this slave's own.
  reg        phase_valid;
  reg        phase_write;
  reg        phase_size_ok;
  reg  [9:0] phase_word;
  reg  [2:0] phase_recent;                   // a transfer was taken at each of the last three edges

  always @(posedge fab_clk) begin
    if (ahb_hready) begin
      phase_valid <= ahb_hsel && ahb_htrans[1];
    end else if (!rst_n && phase_recent == 3'b000) begin
      phase_valid <= 1'b0;
    end
  end

  always @(posedge fab_clk) begin
    if (ahb_hready) begin
      phase_write   <= ahb_hwrite;
      phase_size_ok <= ahb_hsize == 3'b010;
      phase_word    <= ahb_haddr[11:2];
    end
  end

  always @(posedge fab_clk) begin
    phase_recent <= {phase_recent[1:0], ahb_hready && ahb_hsel && ahb_htrans[1]};
  end

  // DECODE
  wire        in_reset;
  wire        access;
  wire        is_conn_cfg;
  wire        is_conn_status;
  wire        is_counter;
  wire        is_core;
  wire        core_read;
  wire        write;
  wire        bad_size;
  reg         error_second;

  assign in_reset       = !rst_n;
  assign access         = phase_valid && phase_size_ok && !in_reset;
  assign bad_size       = phase_valid && !phase_size_ok && !in_reset;
  assign is_conn_cfg    = phase_word[9:4] == 6'h01 && {1'b0, phase_word[3:0]} < CONN_COUNT;
  assign is_conn_status = phase_word[9:4] == 6'h02 && {1'b0, phase_word[3:0]} < CONN_COUNT;
  assign is_counter     = phase_word[9:6] == 4'h1 && {5'd0, phase_word[5:3]} < LANE_COUNT && phase_word[2:0] < 3'd6;
  assign is_core        = phase_word == WORD_LINK_STATUS || is_conn_status || is_counter;
  assign core_read      = access && !phase_write && is_core;
  assign write          = access && phase_write;

  // RESPONSE
  always @(posedge fab_clk) begin
    if (!rst_n) begin
      error_second <= 1'b0;
    end else begin
      error_second <= bad_size && !error_second;
    end
  end

  assign ahb_hreadyout = !phase_valid
                       || (bad_size && error_second)
                       || (access && !(core_read && !stat_read_ready && stat_core_up));
  assign ahb_hresp     = bad_size;

  assign stat_read_wait  = core_read;
  assign stat_read_index = phase_word[6:0];

  // REGISTERS
  wire [3:0] conn = phase_word[3:0];

  always @(posedge fab_clk) begin
    if (!rst_n) begin
      reg_link_reset     <= {LANES{1'b0}};
      reg_replay_timeout <= 12'h3FF;
    end else if (write && phase_word == WORD_LINK_RESET) begin
      reg_link_reset <= ahb_hwdata[LANES-1:0];
    end else if (write && phase_word == WORD_REPLAY_TIMEOUT) begin
      reg_replay_timeout <= ahb_hwdata[11:0];
    end
  end

  integer entry;

  always @(posedge fab_clk) begin
    if (!rst_n) begin
      reg_conn_enable  <= {N{1'b0}};
      reg_conn_channel <= {2*N{1'b0}};
      reg_conn_width   <= {2*N{1'b0}};
    end else if (write && is_conn_cfg) begin
      // Constant part-selects in a loop, since some readers mishandle a variable one under a reset branch
      for (entry = 0; entry < N; entry = entry + 1) begin
        if (conn == entry) begin
          reg_conn_enable[entry]          <= ahb_hwdata[0];
          reg_conn_channel[2*entry +: 2]  <= ahb_hwdata[5:4];
          reg_conn_width[2*entry +: 2]    <= ahb_hwdata[9:8];
        end
      end
    end
  end

  // INTERRUPT
  reg  [LANES-1:0] irq_status;
  reg  [LANES-1:0] irq_enable;
  wire [LANES-1:0] irq_clear;

  // A lane event and a write of 1 to the same bit meet: the event wins, so that none is lost
  assign irq_clear = write && phase_word == WORD_IRQ_STATUS ? ahb_hwdata[LANES-1:0] : {LANES{1'b0}};

  always @(posedge fab_clk) begin
    if (!rst_n) begin
      irq_status <= {LANES{1'b0}};
    end else begin
      irq_status <= (irq_status & ~irq_clear) | stat_lane_down;
    end
  end

  always @(posedge fab_clk) begin
    if (!rst_n) begin
      irq_enable <= {LANES{1'b0}};
    end else if (write && phase_word == WORD_IRQ_ENABLE) begin
      irq_enable <= ahb_hwdata[LANES-1:0];
    end
  end

  assign ahb_irq = |(irq_status & irq_enable);

  // READ DATA
  reg [31:0] local_word;

  always @(*) begin
    local_word = 32'd0;
    if (phase_word == WORD_ID) begin
      local_word = {16'h5A53, LANE_COUNT, 8'd1};
    end else if (phase_word == WORD_LINK_RESET) begin
      local_word[LANES-1:0] = reg_link_reset;
    end else if (phase_word == WORD_REPLAY_TIMEOUT) begin
      local_word[11:0] = reg_replay_timeout;
    end else if (phase_word == WORD_IRQ_STATUS) begin
      local_word[LANES-1:0] = irq_status;
    end else if (phase_word == WORD_IRQ_ENABLE) begin
      local_word[LANES-1:0] = irq_enable;
    end else if (is_conn_cfg) begin
      local_word[0]   = reg_conn_enable[conn];
      local_word[5:4] = reg_conn_channel[2*conn +: 2];
      local_word[9:8] = reg_conn_width[2*conn +: 2];
    end
  end

  assign ahb_hrdata = !access || phase_write ? 32'd0
                    : is_core                ? (stat_read_ready ? stat_read_data : 32'd0)
                    : local_word;

endmodule
