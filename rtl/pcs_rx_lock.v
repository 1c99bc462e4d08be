// Block lock from the sync headers: slip while unlocked, lock after 64 good, lose it at 16 bad of 64.
module pcs_rx_lock (
  input  wire       core_clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       block_valid,
  input  wire [1:0] header,
  output wire       slip,
  output wire       accept,          // the block is passed on (lock held after its header)
  output wire       lock_lost,
  output reg        locked
);

  wire header_ok = header[0] ^ header[1];

  // SEARCH
  // The block after a slip still has its header at the old boundary, so it is not judged.
  reg [5:0] good_count;
  reg       ignore_next;

  wire judge = block_valid && !locked && !ignore_next;
  wire lock_gained = judge && header_ok && good_count == 6'd63;

  assign slip = judge && !header_ok;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      good_count <= 6'd0;
      ignore_next <= 1'b0;
    end else begin
      if (block_valid && !locked)
        ignore_next <= slip;
      if (slip || lock_lost)
        good_count <= 6'd0;
      else if (judge && header_ok)
        good_count <= good_count + 6'd1;
    end
  end

  // MONITOR
  reg  [63:0] bad_history;
  reg  [4:0]  bad_count;
  wire        header_bad = !header_ok;
  wire [4:0]  bad_count_next = bad_count + {4'd0, header_bad} - {4'd0, bad_history[63]};

  assign lock_lost = block_valid && locked && bad_count_next >= 5'd16;
  assign accept = block_valid && (locked ? !lock_lost : lock_gained);

  always @(posedge core_clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      bad_count <= 5'd0;
    end else begin
      if (lock_gained) begin
        locked <= 1'b1;
        bad_count <= 5'd0;
      end else if (block_valid && locked) begin
        locked <= !lock_lost;
        bad_count <= bad_count_next;
      end
    end
  end

  // The history also shifts while unlocked, where nothing reads it, so that its gate needs no lock terms.
  // Gaining lock clears it.
  wire history_clk;

  clock_gate u_history_gate (
    .clk         (core_clk),
    .enable      (!rst_n || block_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always @(posedge history_clk) begin
    if (!rst_n || lock_gained)
      bad_history <= 64'd0;
    else
      bad_history <= {bad_history[62:0], header_bad};
  end

endmodule
