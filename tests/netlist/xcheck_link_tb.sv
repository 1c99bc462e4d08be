// Takes the block's netlist from an unknown state through both resets and idle cycles, and checks its outputs for X.
`timescale 1ns/1ps
module xcheck_link_tb;

  localparam int LANES = 8;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic [LANES-1:0] sd_tx_strobe = '0;
  logic [LANES-1:0] sd_rx_strobe = '0;
  logic [40*LANES-1:0] sd_rx_data = '0;
  logic take = 1'b0;
  logic tp_in0_ready = 1'b1;
  logic tp_in1_ready = 1'b1;
  logic tp_in2_ready = 1'b1;
  logic tp_in3_ready = 1'b1;
  logic ahb_hready = 1'b1;
  int cycle = 0;

  `include "dut.svh"
  `include "xcheck_report.svh"
  `include "outputs.svh"

  // CLOCKS
  always begin
    #0.354 core_clk = 1'b1;
    #0.355 core_clk = 1'b0;
  end

  always #1.25 fab_clk = ~fab_clk;

  // SERDES LOOP
  // Every lane is looped back as in the lane's own check, so that every link locks and sends INIT while idle.
  always @(posedge core_clk) begin
    sd_tx_strobe <= ~sd_tx_strobe;
    take <= sd_tx_strobe[0];
    sd_rx_strobe <= {LANES{take}};
    if (take) begin
      sd_rx_data <= sd_tx_data;
    end
  end

  // RESET AND CHECK
  // Both resets are held for 16 fabric cycles with both clocks running, four times the shortest reset. Outputs are
  // checked in every core cycle from the one in which the reset pins rise, for long enough that the links lock.
  initial begin
    repeat (16) @(posedge fab_clk);
    core_rst_n <= 1'b1;
    fab_rst_n <= 1'b1;
    repeat (3000) begin
      @(negedge core_clk);
      check_outputs();
      cycle++;
    end
    report_outputs(output_names);
    $finish;
  end

endmodule
