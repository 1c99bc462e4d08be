// Takes a lane netlist from an unknown state through reset and idle cycles, and checks its outputs for X.
`timescale 1ns/1ps
module xcheck_lane_tb;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic sd_tx_strobe = 1'b0;
  logic sd_rx_strobe = 1'b0;
  logic [39:0] sd_rx_data = '0;
  logic take = 1'b0;
  logic [1:0] in_ready = 2'b11;
  logic [11:0] cfg_replay_timeout = 12'h3ff;
  int cycle = 0;
  int ready_cycle = -1;

  `include "dut.svh"
  `include "xcheck_report.svh"
  `include "outputs.svh"

  // CLOCK
  always begin
    #0.354 core_clk = 1'b1;
    #0.355 core_clk = 1'b0;
  end

  // SERDES LOOP
  // A strobe every other cycle. The word asked for is taken at the end of the next cycle and appears on the receive
  // side in the cycle after that, so that the link locks and sends INIT while idle.
  always @(posedge core_clk) begin
    sd_tx_strobe <= ~sd_tx_strobe;
    take <= sd_tx_strobe;
    sd_rx_strobe <= take;
    if (take) begin
      sd_rx_data <= sd_tx_data;
    end
  end

  // RESET AND CHECK
  // The lane's reset is synchronous, so it is held for 16 cycles with the clock running. Outputs are checked from the
  // first cycle after it, for long enough that the looped link locks and becomes READY.
  initial begin
    repeat (16) @(posedge core_clk);
    rst_n <= 1'b1;
    repeat (3000) begin
      @(negedge core_clk);
      check_outputs();
      if (ready_cycle < 0 && st_ready === 1'b1) begin
        ready_cycle = cycle;
      end
      cycle++;
    end
    report_outputs(output_names);
    if (ready_cycle >= 0) begin
      $display("XCHECK PASS link: READY from cycle %0d", ready_cycle);
    end else begin
      $display("XCHECK FAIL link: not READY in %0d cycles", cycle);
    end
    $finish;
  end

endmodule
