// Registered copies of a synchronized reset, one for each partition or unit that it feeds.
module reset_tree #(
  parameter COPIES = 1
) (
  input  wire              clk,
  input  wire              rst_n_in,
  output wire [COPIES-1:0] rst_n
);

  // One flop per copy, so that each leaf is driven from its own register near its load
  reg [COPIES-1:0] copy;

  always @(posedge clk) begin
    copy <= {COPIES{rst_n_in}};
  end

  assign rst_n = copy;

endmodule
