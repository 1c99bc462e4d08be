// Unit testbench of the registers, the two clock-domain crossings and the lane counters.
`timescale 1ps/1ps

module tb_regs;

  localparam LANES = 8;
  localparam N     = 2 * LANES;

  // CLOCKS
  reg fab_clk  = 1'b0;
  reg core_clk = 1'b0;

  always #1250 fab_clk = ~fab_clk;

  always begin
    #354 core_clk = 1'b1;
    #355 core_clk = 1'b0;
  end

  // RESET PINS
  reg fab_pin_rst_n  = 1'b0;
  reg core_pin_rst_n = 1'b0;

  // AHB MASTER SIGNALS
  reg         hsel   = 1'b0;
  reg  [11:0] haddr  = 12'd0;
  reg  [1:0]  htrans = 2'b00;
  reg         hwrite = 1'b0;
  reg  [2:0]  hsize  = 3'b010;
  reg  [31:0] hwdata = 32'd0;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire        irq;

  // The interconnect routes the slave's ready while the slave owns the data phase. With
  // +tied_ready the bus ready is the slave's own, as in a system with this slave alone.
  bit  tied_ready     = $test$plusargs("tied_ready");
  reg  slave_phase    = 1'b0;
  reg  transfer_phase = 1'b0;
  wire hready         = slave_phase || tied_ready ? hreadyout : 1'b1;

  always @(posedge fab_clk) begin
    if (hready) begin
      slave_phase    <= hsel;
      transfer_phase <= hsel && htrans[1];
    end
  end

  // CORE STUB
  reg [LANES-1:0] st_lock  = {LANES{1'b0}};
  reg [LANES-1:0] st_ready = {LANES{1'b0}};
  reg [LANES-1:0] pulse [0:5];
  reg [N-1:0]     conn_enable  = {N{1'b0}};
  reg [N-1:0]     conn_idle    = {N{1'b0}};
  reg [2*N-1:0]   conn_channel = {2*N{1'b0}};
  reg [2*N-1:0]   conn_width   = {2*N{1'b0}};

  initial begin
    for (int k = 0; k < 6; k++) begin
      pulse[k] = {LANES{1'b0}};
    end
  end

  // DESIGN UNDER TEST
  wire             fab_rst_sync;
  wire             core_rst_sync;
  wire [2:0]       fab_rst_n;
  wire [2:0]       core_rst_n;

  wire [N-1:0]     reg_conn_enable;
  wire [2*N-1:0]   reg_conn_channel;
  wire [2*N-1:0]   reg_conn_width;
  wire [LANES-1:0] reg_link_reset;
  wire [11:0]      reg_replay_timeout;

  wire             cfg_loaded;
  wire [N-1:0]     cfg_conn_enable;
  wire [2*N-1:0]   cfg_conn_channel;
  wire [2*N-1:0]   cfg_conn_width;
  wire [LANES-1:0] cfg_link_reset;
  wire [11:0]      cfg_replay_timeout;

  wire             stat_read_wait;
  wire [6:0]       stat_read_index;
  wire             stat_read_ready;
  wire [31:0]      stat_read_data;
  wire             stat_core_up;
  wire [LANES-1:0] stat_lane_down;
  wire [LANES*192-1:0] count;

  reset_sync u_fab_sync (
    .clk       (fab_clk),
    .pin_rst_n (fab_pin_rst_n),
    .rst_n     (fab_rst_sync)
  );

  reset_sync u_core_sync (
    .clk       (core_clk),
    .pin_rst_n (core_pin_rst_n),
    .rst_n     (core_rst_sync)
  );

  reset_tree #(.COPIES(3)) u_fab_tree (
    .clk      (fab_clk),
    .rst_n_in (fab_rst_sync),
    .rst_n    (fab_rst_n)
  );

  reset_tree #(.COPIES(3)) u_core_tree (
    .clk      (core_clk),
    .rst_n_in (core_rst_sync),
    .rst_n    (core_rst_n)
  );

  ahb_regs #(.LANES(LANES)) u_regs (
    .fab_clk            (fab_clk),
    .rst_n              (fab_rst_n[0]),
    .ahb_hsel           (hsel),
    .ahb_haddr          (haddr),
    .ahb_htrans         (htrans),
    .ahb_hwrite         (hwrite),
    .ahb_hsize          (hsize),
    .ahb_hwdata         (hwdata),
    .ahb_hready         (hready),
    .ahb_hrdata         (hrdata),
    .ahb_hreadyout      (hreadyout),
    .ahb_hresp          (hresp),
    .ahb_irq            (irq),
    .reg_conn_enable    (reg_conn_enable),
    .reg_conn_channel   (reg_conn_channel),
    .reg_conn_width     (reg_conn_width),
    .reg_link_reset     (reg_link_reset),
    .reg_replay_timeout (reg_replay_timeout),
    .stat_read_wait     (stat_read_wait),
    .stat_read_index    (stat_read_index),
    .stat_read_ready    (stat_read_ready),
    .stat_read_data     (stat_read_data),
    .stat_core_up       (stat_core_up),
    .stat_lane_down     (stat_lane_down)
  );

  cfg_cross #(.LANES(LANES)) u_cfg (
    .fab_clk            (fab_clk),
    .fab_rst_n          (fab_rst_n[1]),
    .reg_conn_enable    (reg_conn_enable),
    .reg_conn_channel   (reg_conn_channel),
    .reg_conn_width     (reg_conn_width),
    .reg_link_reset     (reg_link_reset),
    .reg_replay_timeout (reg_replay_timeout),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n[0]),
    .cfg_loaded         (cfg_loaded),
    .cfg_conn_enable    (cfg_conn_enable),
    .cfg_conn_channel   (cfg_conn_channel),
    .cfg_conn_width     (cfg_conn_width),
    .cfg_link_reset     (cfg_link_reset),
    .cfg_replay_timeout (cfg_replay_timeout)
  );

  stat_cross #(.LANES(LANES)) u_stat (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n[1]),
    .count        (count),
    .st_lock      (st_lock),
    .st_ready     (st_ready),
    .conn_enable  (conn_enable),
    .conn_idle    (conn_idle),
    .conn_channel (conn_channel),
    .conn_width   (conn_width),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n[2]),
    .read_wait    (stat_read_wait),
    .read_index   (stat_read_index),
    .read_ready   (stat_read_ready),
    .read_data    (stat_read_data),
    .core_up      (stat_core_up),
    .lane_down    (stat_lane_down)
  );

  lane_counters #(.LANES(LANES)) u_counters (
    .core_clk        (core_clk),
    .rst_n           (core_rst_n[2]),
    .st_cw_corrected (pulse[0]),
    .st_cw_bad       (pulse[1]),
    .st_pkt_crc      (pulse[2]),
    .st_nak          (pulse[3]),
    .st_replay       (pulse[4]),
    .st_frame_err    (pulse[5]),
    .count           (count)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $error("FAIL %s", what);
    end
  endtask

  // EVENT MODEL
  bit          events_on = 1'b0;
  int unsigned burst_left = 0;                // lane 0 counts corrected codewords in so many cycles
  int unsigned model_count [LANES][6];

  always @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 6; k++) begin
        if (!core_rst_n[2]) begin
          model_count[l][k] = 0;
        end else if (pulse[k][l]) begin
          model_count[l][k] = model_count[l][k] + 1;
        end
      end
    end
    for (int k = 0; k < 6; k++) begin
      pulse[k] <= events_on ? LANES'($urandom) & LANES'($urandom) : {LANES{1'b0}};
    end
    if (burst_left != 0) begin
      pulse[0] <= 8'h01;
      burst_left--;
    end
  end

  // OUTPUT MONITORS
  bit fab_checked  = 1'b0;
  bit core_checked = 1'b0;
  int x_cycles     = 0;

  always @(posedge fab_clk) begin
    if (fab_checked) begin
      if ($isunknown({hrdata, hreadyout, hresp, irq, reg_conn_enable, reg_conn_channel,
                      reg_conn_width, reg_link_reset, reg_replay_timeout, stat_read_wait,
                      stat_read_index})) begin
        x_cycles++;
        $error("FAIL unknown output of the register slave at %0t", $time);
      end
      if (!hreadyout && !transfer_phase) begin
        failed++;
        $error("FAIL hreadyout low outside a transfer's data phase at %0t", $time);
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_checked && core_rst_n[0]) begin
      if ($isunknown({cfg_loaded, cfg_conn_enable, cfg_conn_channel, cfg_conn_width,
                      cfg_link_reset, cfg_replay_timeout})) begin
        x_cycles++;
        $error("FAIL unknown core configuration at %0t", $time);
      end
    end
  end

  // AHB MASTER
  // The master drives at the falling edge and takes the outputs there too, so that it reads the
  // values of the cycle that the next rising edge closes, whatever order a simulator resumes it in.
  bit          first_resp;
  logic        seen_hready;
  logic        seen_hresp;
  logic [31:0] seen_hrdata;

  task automatic step();
    seen_hready = hready;
    seen_hresp  = hresp;
    seen_hrdata = hrdata;
    @(negedge fab_clk);
  endtask

  task automatic fab_wait(input int cycles);
    repeat (cycles) step();
  endtask

  task automatic address_phase(input bit write, input [11:0] addr, input [2:0] size);
    hsel   = 1'b1;
    haddr  = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize  = size;
  endtask

  task automatic idle_phase();
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = 12'hFFF;
    hwrite = 1'b0;
  endtask

  // Data phase until hready, counting wait states and noting hresp in the first of them
  task automatic data_phase(output int waits);
    waits      = 0;
    first_resp = 1'b0;
    forever begin
      step();
      if (seen_hready) break;
      if (waits == 0) first_resp = seen_hresp;
      waits++;
    end
  endtask

  task automatic transfer(input bit write, input [11:0] addr, input [2:0] size,
                          input [31:0] wdata, output [31:0] rdata, output bit resp,
                          output int waits);
    @(negedge fab_clk);
    address_phase(write, addr, size);
    do step(); while (!seen_hready);
    idle_phase();
    hwdata = write ? wdata : 32'hDEAD_BEEF;
    data_phase(waits);
    rdata = seen_hrdata;
    resp  = seen_hresp;
  endtask

  task automatic write_reg(input [11:0] addr, input [31:0] data);
    bit          resp;
    int          waits;
    logic [31:0] rdata;
    transfer(1'b1, addr, 3'b010, data, rdata, resp, waits);
    check(!resp && waits == 0, $sformatf("write 0x%03x OKAY without wait (resp %0d waits %0d)", addr, resp, waits));
  endtask

  task automatic read_reg(input [11:0] addr, output [31:0] data, output int waits);
    bit resp;
    transfer(1'b0, addr, 3'b010, 32'd0, data, resp, waits);
    check(!resp, $sformatf("read 0x%03x OKAY", addr));
  endtask

  task automatic expect_reg(input [11:0] addr, input [31:0] value, input string what);
    logic [31:0] data;
    int          waits;
    read_reg(addr, data, waits);
    check(data === value, $sformatf("%s: read 0x%03x got 0x%08x, expected 0x%08x", what, addr, data, value));
  endtask

  // REGISTER MODEL
  logic [31:0] model_conn_cfg [N];
  logic [31:0] model_link_reset;
  logic [31:0] model_replay_timeout;
  logic [31:0] model_irq_enable;

  task automatic model_defaults();
    for (int n = 0; n < N; n++) model_conn_cfg[n] = 32'd0;
    model_link_reset     = 32'd0;
    model_replay_timeout = 32'h3FF;
    model_irq_enable     = 32'd0;
  endtask

  task automatic expect_all_rw(input string what);
    expect_reg(12'h000, 32'h5A53_0801, what);
    expect_reg(12'h004, model_link_reset, what);
    expect_reg(12'h008, model_replay_timeout, what);
    expect_reg(12'h010, model_irq_enable, what);
    for (int n = 0; n < N; n++) begin
      expect_reg(12'h040 + 4 * n, model_conn_cfg[n], what);
    end
  endtask

  // The core's table as the registers hold it
  function automatic bit core_table_matches();
    bit ok = 1'b1;
    for (int n = 0; n < N; n++) begin
      ok &= cfg_conn_enable[n] === model_conn_cfg[n][0];
      ok &= cfg_conn_channel[2*n +: 2] === model_conn_cfg[n][5:4];
      ok &= cfg_conn_width[2*n +: 2] === model_conn_cfg[n][9:8];
    end
    ok &= cfg_link_reset === model_link_reset[LANES-1:0];
    ok &= cfg_replay_timeout === model_replay_timeout[11:0];
    return ok;
  endfunction

  int latency_worst = 0;

  task automatic wait_core_table(input string what);
    int cycles = 0;
    while (!core_table_matches() && cycles < 200) begin
      @(posedge core_clk);
      cycles++;
    end
    check(core_table_matches(), $sformatf("%s: the core holds the register table", what));
    if (cycles > latency_worst) latency_worst = cycles;
  endtask

  // Write a register, then count core cycles until the core holds the new table
  task automatic write_cfg(input [11:0] addr, input [31:0] data, input string what);
    write_reg(addr, data);
    wait_core_table(what);
  endtask

  // ADDRESS HELPERS
  function automatic [11:0] counter_addr(input int lane, input int kind);
    return 12'h100 + 32 * lane + 4 * kind;
  endfunction

  task automatic quiesce();
    events_on = 1'b0;
    repeat (4) @(posedge core_clk);
  endtask

  task automatic expect_counters(input string what);
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 6; k++) begin
        expect_reg(counter_addr(l, k), model_count[l][k], $sformatf("%s counter %0d.%0d", what, l, k));
      end
    end
  endtask

  task automatic release_resets();
    fab_wait(3);
    fab_pin_rst_n  = 1'b1;
    core_pin_rst_n = 1'b1;
    fab_wait(6);
    fab_checked  = 1'b1;
    core_checked = 1'b1;
  endtask

  // TESTS
  task automatic test_defaults();
    model_defaults();
    expect_all_rw("default");
    expect_reg(12'h00C, 32'd0, "default IRQ_STATUS");
    check(irq === 1'b0, "no interrupt after reset");
    wait_core_table("defaults reach the core");
    check(cfg_loaded === 1'b1, "table loaded after reset");
  endtask

  task automatic test_read_write();
    logic [31:0] value;
    for (int round = 0; round < 3; round++) begin
      value = $urandom;
      model_link_reset = value & 32'h0000_00FF;
      write_cfg(12'h004, value, "LINK_RESET");
      value = $urandom;
      model_replay_timeout = value & 32'h0000_0FFF;
      write_cfg(12'h008, value, "REPLAY_TIMEOUT");
      value = $urandom;
      write_reg(12'h010, value);
      model_irq_enable = value & 32'h0000_00FF;
      for (int n = 0; n < N; n++) begin
        value = $urandom;
        model_conn_cfg[n] = value & 32'h0000_0331;
        write_cfg(12'h040 + 4 * n, value, $sformatf("CONN_CFG[%0d]", n));
      end
      expect_all_rw($sformatf("read back, round %0d", round));
    end

    // Read-only registers ignore writes
    write_reg(12'h000, 32'hFFFF_FFFF);
    write_reg(12'h014, 32'hFFFF_FFFF);
    write_reg(12'h084, 32'hFFFF_FFFF);
    write_reg(counter_addr(3, 2), 32'hFFFF_FFFF);
    expect_reg(12'h000, 32'h5A53_0801, "ID after a write");
    expect_reg(counter_addr(3, 2), model_count[3][2], "counter after a write");

    // Write then read the same register back to back
    begin
      logic [31:0] rdata;
      int          waits;
      @(negedge fab_clk);
      address_phase(1'b1, 12'h008, 3'b010);
      step();
      address_phase(1'b0, 12'h008, 3'b010);
      hwdata = 32'h0000_0ABC;
      step();
      idle_phase();
      step();
      rdata = seen_hrdata;
      check(seen_hready && rdata === 32'h0000_0ABC, $sformatf("read right after write returns the new value (0x%08x)", rdata));
      model_replay_timeout = 32'hABC;
      wait_core_table("back-to-back write");
      expect_reg(12'h008, 32'h0000_0ABC, "back-to-back write stored");
    end
  endtask

  task automatic test_unmapped();
    logic [11:0] unmapped [] = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h0C0, 12'h0FC,
                                 12'h118, 12'h11C, 12'h1F8, 12'h1FC, 12'h200, 12'h400, 12'hFFC};
    foreach (unmapped[i]) begin
      logic [31:0] data;
      int          waits;
      write_reg(unmapped[i], 32'hFFFF_FFFF);
      read_reg(unmapped[i], data, waits);
      check(data === 32'd0 && waits == 0, $sformatf("unmapped 0x%03x reads zero at once", unmapped[i]));
    end
    expect_all_rw("after unmapped writes");
  endtask

  task automatic test_error();
    logic [2:0] sizes [] = '{3'b000, 3'b001, 3'b011, 3'b100};
    foreach (sizes[i]) begin
      logic [31:0] rdata;
      bit          resp;
      int          waits;
      transfer(1'b1, 12'h008, sizes[i], 32'h0000_0123, rdata, resp, waits);
      check(resp && first_resp && waits == 1, $sformatf("write of size %0d gets a two-cycle ERROR", sizes[i]));
      transfer(1'b1, 12'h040, sizes[i], 32'h0000_0331, rdata, resp, waits);
      check(resp && first_resp && waits == 1, $sformatf("CONN_CFG write of size %0d gets ERROR", sizes[i]));
      transfer(1'b0, 12'h104, sizes[i], 32'd0, rdata, resp, waits);
      check(resp && first_resp && waits == 1, $sformatf("counter read of size %0d gets ERROR", sizes[i]));
    end
    expect_all_rw("after ERROR writes");

    // Two non-word transfers back to back each take two cycles
    begin
      int waits;
      @(negedge fab_clk);
      address_phase(1'b1, 12'h008, 3'b000);
      do step(); while (!seen_hready);
      address_phase(1'b0, 12'h014, 3'b001);
      data_phase(waits);
      check(seen_hresp && first_resp && waits == 1, "first of two ERROR transfers");
      idle_phase();
      data_phase(waits);
      check(seen_hresp && first_resp && waits == 1, "second of two ERROR transfers");
    end
  endtask

  task automatic test_status();
    logic [31:0] data;
    int          waits;

    // Counters, quiet
    events_on = 1'b1;
    repeat (500) @(posedge core_clk);
    quiesce();
    expect_counters("quiet");

    // Counters while events run: the value lies between the counts at the read's start and end
    events_on = 1'b1;
    for (int i = 0; i < 24; i++) begin
      int          l = $urandom_range(LANES - 1);
      int          k = $urandom_range(5);
      int unsigned count_at_start = model_count[l][k];
      read_reg(counter_addr(l, k), data, waits);
      check(data >= count_at_start && data <= model_count[l][k] && waits > 0,
            $sformatf("live counter %0d.%0d = %0d within [%0d, %0d], %0d waits", l, k, data, count_at_start, model_count[l][k], waits));
    end
    quiesce();

    // Carry from the low half of a counter into the high half
    burst_left = 65536 - model_count[0][0];
    while (burst_left != 0) @(posedge core_clk);
    quiesce();
    check(model_count[0][0] == 65536, "counter driven to 65536");
    expect_counters("at 65536");

    // LINK_STATUS
    for (int i = 0; i < 4; i++) begin
      @(negedge core_clk);
      st_lock  = LANES'($urandom);
      st_ready = LANES'($urandom);
      repeat (2) @(negedge core_clk);
      expect_reg(12'h014, {8'd0, st_ready, 8'd0, st_lock}, "LINK_STATUS");
    end

    // CONN_STATUS
    @(negedge core_clk);
    conn_enable  = N'($urandom);
    conn_idle    = N'($urandom);
    conn_channel = (2*N)'($urandom);
    conn_width   = (2*N)'($urandom);
    repeat (2) @(negedge core_clk);
    for (int n = 0; n < N; n++) begin
      expect_reg(12'h080 + 4 * n, {22'd0, conn_width[2*n +: 2], 2'd0, conn_channel[2*n +: 2], 2'd0, conn_idle[n], conn_enable[n]},
                 $sformatf("CONN_STATUS[%0d]", n));
    end
  endtask

  task automatic set_ready(input [LANES-1:0] value);
    @(negedge core_clk);
    st_ready = value;
  endtask

  task automatic test_irq();
    // Clear what the status test left
    set_ready({LANES{1'b0}});
    fab_wait(20);
    write_reg(12'h00C, 32'hFFFF_FFFF);
    expect_reg(12'h00C, 32'd0, "IRQ_STATUS cleared");
    write_reg(12'h010, 32'h0000_0000);
    model_irq_enable = 32'd0;

    // Rising READY raises nothing; falling sets the lane's bit
    set_ready(8'b1010_0101);
    fab_wait(20);
    expect_reg(12'h00C, 32'd0, "READY rising sets no status");
    set_ready(8'b1010_0001);
    fab_wait(20);
    expect_reg(12'h00C, 32'h0000_0004, "lane 2 left READY");
    check(irq === 1'b0, "no interrupt while disabled");
    write_reg(12'h010, 32'h0000_0004);
    model_irq_enable = 32'h4;
    step();
    check(irq === 1'b1, "interrupt when enabled");

    // W1C: writing 0 keeps, writing 1 clears
    write_reg(12'h00C, 32'h0000_0000);
    expect_reg(12'h00C, 32'h0000_0004, "W1C with 0 keeps the bit");
    write_reg(12'h00C, 32'h0000_0004);
    expect_reg(12'h00C, 32'd0, "W1C with 1 clears the bit");
    step();
    check(irq === 1'b0, "interrupt drops with the status");

    // Two drops of one lane close together, and drops of several lanes in one cycle
    set_ready(8'b1010_0011);
    set_ready(8'b1010_0001);
    set_ready(8'b1010_0011);
    set_ready(8'b1010_0001);
    fab_wait(20);
    expect_reg(12'h00C, 32'h0000_0002, "repeated drop of lane 1");
    set_ready(8'b0000_0000);
    fab_wait(20);
    expect_reg(12'h00C, 32'h0000_00A3, "drops of lanes 0, 5 and 7");

    // A drop in the tail of the previous lane-down handshake, after software cleared the bit
    write_reg(12'h010, 32'h0000_0008);
    model_irq_enable = 32'h8;
    for (int delay = 0; delay < 32; delay++) begin
      time clear_done;
      time drop_time;
      write_reg(12'h00C, 32'h0000_00FF);
      set_ready(8'b0000_1000);
      set_ready(8'b0000_0000);
      set_ready(8'b0000_1000);
      while (!irq) step();
      fork
        begin
          int waits;
          address_phase(1'b1, 12'h00C, 3'b010);
          step();
          idle_phase();
          hwdata = 32'h0000_0008;
          data_phase(waits);
          clear_done = $time - 1250;
        end
        begin
          repeat (delay) @(negedge core_clk);
          set_ready(8'b0000_0000);
          drop_time = $time;
        end
      join
      fab_wait(20);
      if (drop_time > clear_done) begin
        check(irq === 1'b1, $sformatf("drop %0d core cycles after the interrupt, behind the clear, raises it again", delay));
      end
    end

    // A drop after a clear sets the bit again
    write_reg(12'h00C, 32'h0000_00FF);
    set_ready(8'b0100_0000);
    set_ready(8'b0000_0000);
    fab_wait(20);
    expect_reg(12'h00C, 32'h0000_0040, "drop after a clear");
    write_reg(12'h00C, 32'h0000_00FF);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    int          waits;

    // Traffic and a known table before the reset
    model_link_reset = 32'h11;
    write_cfg(12'h004, 32'h0000_0011, "LINK_RESET count_at_start core reset");
    model_conn_cfg[1] = 32'h121;
    write_cfg(12'h044, 32'h0000_0121, "CONN_CFG[1] count_at_start core reset");
    st_lock  = 8'hFF;
    events_on = 1'b1;
    repeat (50) @(posedge core_clk);

    // A read in flight when the reset hits finishes, with a count or with zero
    fork
      begin
        int unsigned count_at_start = model_count[6][1];
        read_reg(counter_addr(6, 1), data, waits);
        check(data == 0 || (data >= count_at_start && data <= count_at_start + 200), $sformatf("read across a core reset gave %0d", data));
      end
      begin
        @(negedge fab_clk);
        @(negedge core_clk);
        core_pin_rst_n = 1'b0;
      end
    join
    events_on = 1'b0;
    fab_wait(4);

    // In reset: core-side reads give zero at once, registers keep their values
    check(cfg_loaded === 1'b0 && cfg_link_reset === 8'hFF && cfg_conn_enable === '0, "core table back at its reset values");
    read_reg(12'h014, data, waits);
    check(data === 32'd0 && waits == 0, $sformatf("LINK_STATUS in core reset reads zero at once (%0d waits)", waits));
    read_reg(12'h084, data, waits);
    check(data === 32'd0 && waits == 0, "CONN_STATUS in core reset reads zero at once");
    read_reg(counter_addr(2, 3), data, waits);
    check(data === 32'd0 && waits == 0, "counter in core reset reads zero at once");
    expect_all_rw("in core reset");
    write_reg(12'h048, 32'h0000_0211);
    model_conn_cfg[2] = 32'h211;

    // Release: the core takes the whole table again, counters start at zero
    @(negedge core_clk);
    core_pin_rst_n = 1'b1;
    st_lock = 8'h5A;
    while (!cfg_loaded) @(posedge core_clk);
    check(core_table_matches(), "core takes the whole table after its reset");
    expect_reg(12'h014, 32'h0000_005A, "first core-side read after the reset gets its own answer");
    st_lock = 8'h00;
    expect_counters("after core reset");
    expect_all_rw("after core reset");

    // Reset pulse as short as the release allows, during a quiet period
    @(negedge core_clk);
    core_pin_rst_n = 1'b0;
    repeat (14) @(negedge core_clk);
    core_pin_rst_n = 1'b1;
    while (!cfg_loaded) @(posedge core_clk);
    check(core_table_matches(), "core takes the table after a short reset");
    expect_reg(counter_addr(0, 0), 32'd0, "counter after a short reset");
  endtask

  task automatic test_fab_reset();
    logic [31:0] data;
    int          waits;

    // Count some events, then reset the registers alone
    events_on = 1'b1;
    repeat (100) @(posedge core_clk);
    quiesce();
    set_ready(8'h0F);
    set_ready(8'h0E);
    fab_wait(20);
    expect_reg(12'h00C, 32'h0000_0001, "status count_at_start fab reset");

    @(negedge fab_clk);
    fab_pin_rst_n = 1'b0;
    fab_wait(3);
    check(hreadyout === 1'b1, "hreadyout high in reset with no transfer");
    check(core_table_matches(), "the core keeps its table while the registers are in reset");

    // An address phase in reset is held until the registers leave reset
    begin
      address_phase(1'b1, 12'h004, 3'b010);
      step();
      check(seen_hready, "address phase in reset taken");
      idle_phase();
      hwdata = 32'h0000_0003;
      fab_pin_rst_n = 1'b1;
      data_phase(waits);
      check(waits >= 3, $sformatf("write during reset held for %0d cycles", waits));
    end
    model_defaults();
    model_link_reset = 32'h3;
    expect_all_rw("after fab reset");

    // A phase taken early in a long reset is dropped after four wait states, without effect
    @(negedge fab_clk);
    fab_pin_rst_n = 1'b0;
    fab_wait(3);
    address_phase(1'b1, 12'h004, 3'b010);
    step();
    idle_phase();
    hwdata = 32'h0000_00F0;
    data_phase(waits);
    check(waits == 4 && !seen_hresp, $sformatf("write in a long reset dropped after %0d cycles", waits));
    fab_wait(10);
    fab_pin_rst_n = 1'b1;
    fab_wait(4);
    model_link_reset = 32'h0;
    expect_all_rw("after a write dropped in reset");
    expect_reg(12'h00C, 32'd0, "IRQ_STATUS cleared by fab reset");
    wait_core_table("defaults reach the core after a fab reset");
    expect_counters("counters keep counting through a fab reset");

    // A write in the first cycle after fab_rst_n rises
    @(negedge fab_clk);
    fab_pin_rst_n = 1'b0;
    fab_wait(4);
    fab_pin_rst_n = 1'b1;
    address_phase(1'b1, 12'h040, 3'b010);
    step();
    check(seen_hready, "first address phase after reset taken");
    idle_phase();
    hwdata = 32'h0000_0321;
    data_phase(waits);
    check(waits >= 2, $sformatf("first write after fab reset held for %0d cycles", waits));
    model_defaults();
    model_conn_cfg[0] = 32'h321;
    expect_all_rw("after first-cycle write");
    wait_core_table("first-cycle write reaches the core");

    // A read in the first cycle after fab_rst_n rises
    @(negedge fab_clk);
    fab_pin_rst_n = 1'b0;
    fab_wait(4);
    fab_pin_rst_n = 1'b1;
    address_phase(1'b0, 12'h008, 3'b010);
    step();
    idle_phase();
    data_phase(waits);
    check(waits >= 2, $sformatf("first read after fab reset held for %0d cycles", waits));
    check(seen_hrdata === 32'h0000_03FF, "first read after fab reset returns the default");
    model_defaults();
  endtask

  initial begin
    release_resets();
    test_defaults();
    test_read_write();
    test_unmapped();
    test_error();
    test_status();
    test_irq();
    test_core_reset();
    test_fab_reset();
    check(x_cycles == 0, "no unknown outputs after reset");
    $display("FIGURE cfg_latency_core_cycles %0d", latency_worst);
    check(latency_worst <= 45, "configuration reaches the core within 45 core cycles");
    $display("regs: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "regs unit test failed");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "regs unit test timed out");
  end

endmodule
