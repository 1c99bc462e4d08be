// Two-stage synchronizer for a single bit that is stable over several destination cycles.
module sync_2ff (
  input  wire clk,
  input  wire d,
  output wire q
);

  // No reset, so that nothing but the foreign bit reaches the first stage
  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
