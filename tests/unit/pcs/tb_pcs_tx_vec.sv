// pcs_tx against line words written by the Python model of the line format.
module tb_pcs_tx_vec;

  localparam int BLOCKS = 64;
  localparam int WORDS = (BLOCKS + 2) * 150 / 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  wire  scan_en = 1'b0;
  always #354 clk = ~clk;

  logic [128:0] blocks [0:BLOCKS - 1];
  logic [39:0]  words [0:WORDS - 1];
  string        cases;

  logic [127:0] txb_data;
  logic         txb_ctrl;
  logic         txb_valid;
  wire          txb_ready;
  logic         sd_tx_strobe;
  wire  [39:0]  sd_tx_data;

  pcs_tx u_tx (
    .core_clk     (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .txb_data     (txb_data),
    .txb_ctrl     (txb_ctrl),
    .txb_valid    (txb_valid),
    .txb_ready    (txb_ready),
    .sd_tx_strobe (sd_tx_strobe),
    .sd_tx_data   (sd_tx_data)
  );

  int     errors = 0;
  int     block_index = 0;
  int     word_index = 0;
  longint cycle = 0;
  bit     take_pending = 0;

  initial begin
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/unit_pcs";
    $readmemh({cases, "/blocks.hex"}, blocks);
    $readmemh({cases, "/words.hex"}, words);
    txb_valid = 1'b1;
    {txb_ctrl, txb_data} = blocks[0];
    sd_tx_strobe = 1'b0;
    // Reset ends at a falling edge, since Verilator makes a nonblocking assignment in an initial block blocking.
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      if (txb_ready) begin
        block_index++;
        if (block_index < BLOCKS)
          {txb_ctrl, txb_data} <= blocks[block_index];
      end
      if (take_pending && word_index < WORDS) begin
        if (sd_tx_data !== words[word_index]) begin
          errors++;
          if (errors < 10)
            $display("ERROR word %0d is %h, expected %h", word_index, sd_tx_data, words[word_index]);
        end
        word_index++;
      end
      take_pending = sd_tx_strobe;
      sd_tx_strobe <= pcs_ref::strobe_24g(cycle);
      if (word_index == WORDS) begin
        if (errors == 0)
          $display("PASS tb_pcs_tx_vec: %0d words match the model", WORDS);
        else
          $error("FAIL tb_pcs_tx_vec: %0d of %0d words differ", errors, WORDS);
        $finish;
      end
    end
  end

endmodule
