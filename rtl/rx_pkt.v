// Receive packet parser: packet CRC, sequence check, totals for the transmit side and payload writes.
module rx_pkt (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire [127:0] rxb_data,
  input  wire         rxb_ctrl,
  input  wire         rxb_bad,
  input  wire         rxb_valid,

  input  wire         link_ready,
  input  wire         link_at_zero,
  input  wire         link_flush,
  input  wire [9:0]   near_credit,     // receive slots freed, from reasm_buf

  output reg  [1:0]   far_ack_valid,
  output reg  [9:0]   far_ack,
  output wire [1:0]   far_credit_valid,
  output reg  [9:0]   far_credit,
  output reg  [1:0]   far_nak,
  output reg          far_init,
  output reg          far_init_seen,
  output reg          far_init_ready,
  output reg          far_init_fresh,
  output reg          far_data_ok,
  output wire [9:0]   near_expected,
  output reg  [1:0]   near_nak_req,
  output reg          near_status_req,

  output reg  [1:0]   buf_wr_en,
  output reg  [6:0]   buf_wr_addr,
  output reg  [63:0]  buf_wr_data,
  output reg          buf_start,       // a DATA header was taken, its fields follow
  output wire [1:0]   buf_commit,
  output wire         buf_slot,
  output wire [3:0]   buf_count,
  output wire         buf_sof,
  output wire         buf_eof,

  output reg          st_pkt_crc
);

  localparam [1:0] TYPE_DATA   = 2'b01;
  localparam [1:0] TYPE_STATUS = 2'b10;
  localparam [1:0] TYPE_INIT   = 2'b11;

  // BLOCK CAPTURE
  reg [127:0] block_data;
  reg         block_ctrl;
  reg         block_bad;
  reg [3:0]   step;                      // one-hot: dword k of the block is taken this cycle

  wire block_clk;

  clock_gate u_block_gate (
    .clk         (core_clk),
    .enable      (rxb_valid),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always @(posedge block_clk) begin
    block_data <= rxb_data;
    block_ctrl <= rxb_ctrl;
    block_bad  <= rxb_bad;
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      step <= 4'b0000;
    end else begin
      step <= {step[2:0], rxb_valid};
    end
  end

  wire [31:0] dword0 = block_data[31:0];
  wire [31:0] dword1 = block_data[63:32];
  wire [31:0] dword2 = block_data[95:64];
  wire [31:0] dword3 = block_data[127:96];

  // The dword of each step is loaded a cycle ahead, which keeps the selection
  // out of the CRC path.
  reg  [31:0] dword;
  wire        dword_clk;

  clock_gate u_dword_gate (
    .clk         (core_clk),
    .enable      (rxb_valid || |step[2:0]),
    .test_enable (scan_en),
    .gated_clk   (dword_clk)
  );

  always @(posedge dword_clk) begin
    if (rxb_valid) begin
      dword <= rxb_data[31:0];
    end else if (step[0]) begin
      dword <= dword1;
    end else if (step[1]) begin
      dword <= dword2;
    end else begin
      dword <= dword3;
    end
  end

  reg  [31:0] last_dword;                // dword 3 of the previous block
  wire        last_clk;

  clock_gate u_last_gate (
    .clk         (core_clk),
    .enable      (step[3]),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always @(posedge last_clk) begin
    last_dword <= dword3;
  end

  // EXPECTED SEQUENCE NUMBERS
  reg [4:0] expected [0:1];
  reg [1:0] nak_done;                    // a NAK went out for this value of expected

  assign near_expected = {expected[1], expected[0]};

  // PACKET FRAMING
  reg       data_open;                   // a DATA packet continues in the next block
  reg [2:0] next_block;                  // its index, 1 to 4
  reg       block_in_data;               // the current block belongs to a DATA packet
  reg [2:0] block_index;
  reg       block_is_ctrl;               // the current block holds a lone STATUS or INIT
  reg       spare_is_ctrl;               // the spare dwords of this DATA packet hold a STATUS or INIT

  wire header_is_data = block_ctrl && !block_bad && dword0[31:30] == TYPE_DATA && dword0[7:0] == 8'h00;
  wire header_is_ctrl = block_ctrl && !block_bad && dword0[31] && dword0[4:0] == 5'h00;
  wire block_continues = !block_ctrl && !block_bad && data_open;
  wire last_block = block_index == 3'd4;
  wire spare_header = block_in_data && last_block && dword2[31] && dword2[4:0] == 5'h00;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      data_open     <= 1'b0;
      next_block    <= 3'd0;
      block_in_data <= 1'b0;
      block_index   <= 3'd0;
      block_is_ctrl <= 1'b0;
      spare_is_ctrl <= 1'b0;
    end else if (link_flush) begin
      data_open     <= 1'b0;
      block_in_data <= 1'b0;
      block_is_ctrl <= 1'b0;
      spare_is_ctrl <= 1'b0;
    end else if (step[0]) begin
      data_open     <= header_is_data || (block_continues && next_block != 3'd4);
      next_block    <= header_is_data ? 3'd1 : next_block + 3'd1;
      block_in_data <= header_is_data || block_continues;
      block_index   <= header_is_data ? 3'd0 : next_block;
      block_is_ctrl <= header_is_ctrl;
      spare_is_ctrl <= 1'b0;
    end else if (step[2]) begin
      spare_is_ctrl <= spare_header;
    end
  end

  // DATA HEADER
  reg       data_conn;
  reg       data_match;                  // seq is the expected one and its receive slot is free
  reg       data_full;                   // seq is the expected one and the buffer is full
  reg       data_ahead;                  // seq is 1 to 15 ahead of expected
  reg [4:0] data_ack;
  reg [4:0] data_credit;
  reg       data_sof;
  reg       data_eof;
  reg [3:0] data_count;

  wire [4:0] seq_offset = dword0[28:24] - expected[dword0[29]];
  wire [1:0] buf_full;

  // Slot expected[3:0] still holds a packet while 16 are not yet freed
  assign buf_full[0] = (expected[0] ^ near_credit[4:0]) == 5'b10000;
  assign buf_full[1] = (expected[1] ^ near_credit[9:5]) == 5'b10000;

  always @(posedge core_clk) begin
    if (step[0] && header_is_data) begin
      data_conn   <= dword0[29];
      data_match  <= seq_offset == 5'd0 && !buf_full[dword0[29]];
      data_full   <= seq_offset == 5'd0 && buf_full[dword0[29]];
      data_ahead  <= seq_offset != 5'd0 && !seq_offset[4];
      data_ack    <= dword0[23:19];
      data_credit <= dword0[18:14];
      data_sof    <= dword0[13];
      data_eof    <= dword0[12];
      data_count  <= dword0[11:8];
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      buf_start <= 1'b0;
    end else begin
      buf_start <= step[0] && header_is_data && !link_flush;
    end
  end

  assign buf_slot  = data_conn;
  assign buf_count = data_count;
  assign buf_sof   = data_sof;
  assign buf_eof   = data_eof;

  // STATUS AND INIT HEADER
  reg [31:5] ctrl_header;

  always @(posedge core_clk) begin
    if (step[0] && header_is_ctrl) begin
      ctrl_header <= dword0[31:5];
    end else if (step[2] && spare_header) begin
      ctrl_header <= dword2[31:5];
    end
  end

  // PACKET CRC
  // One dword a cycle. The register holds the CRC of the dwords before the
  // current one, so a CRC dword is checked against it without a CRC stage.
  reg  [31:0] packet_crc;
  reg         crc_restart;               // a packet header is taken this cycle
  wire [31:0] crc_base = crc_restart ? 32'hFFFFFFFF : packet_crc;

  always @(posedge core_clk) begin
    crc_restart <= rxb_valid ? rxb_ctrl : step[1] && last_block;
  end
  wire [31:0] crc_next;

  crc32_dword u_crc (
    .crc_in  (crc_base),
    .data    (dword),
    .crc_out (crc_next)
  );

  wire crc_clk;

  clock_gate u_crc_gate (
    .clk         (core_clk),
    .enable      ((step[0] && (header_is_data || header_is_ctrl || block_continues)) || (|step[3:1] && block_in_data)),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always @(posedge crc_clk) begin
    packet_crc <= crc_next;
  end

  // CHECK RESULTS
  reg crc_ok;                            // the dword checked last cycle matched
  reg data_end;                          // a DATA packet CRC was checked
  reg ctrl_end;                          // a STATUS or INIT CRC was checked

  always @(posedge core_clk) begin
    crc_ok <= &(packet_crc ^ dword);
  end

  always @(posedge core_clk) begin
    if (!rst_n || link_flush) begin
      data_end <= 1'b0;
      ctrl_end <= 1'b0;
    end else begin
      data_end <= step[1] && block_in_data && last_block;
      ctrl_end <= (step[1] && block_is_ctrl) || (step[3] && spare_is_ctrl);
    end
  end

  // PAYLOAD WRITES
  // Word 2b-1 joins the last dword of block b-1 to dword 0 of block b, and word
  // 2b is dwords 1 and 2 of block b.
  wire write_first = step[0] && block_continues;
  wire write_second = step[2] && block_in_data && !last_block;
  wire [1:0] word_high = next_block[1:0] - 2'd1;
  wire [2:0] write_word = write_first ? {word_high, 1'b1} : {block_index[1:0], 1'b0};

  always @(posedge core_clk) begin
    if (!rst_n || link_flush) begin
      buf_wr_en <= 2'b00;
    end else begin
      buf_wr_en[0] <= (write_first || write_second) && data_match && !data_conn;
      buf_wr_en[1] <= (write_first || write_second) && data_match && data_conn;
    end
  end

  wire write_clk;

  clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (write_first || write_second),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    buf_wr_addr <= {expected[data_conn][3:0], write_word};
    buf_wr_data <= write_first ? {dword0, last_dword} : {dword2, dword1};
  end

  // DATA PACKET OUTCOME
  // A packet that finds the buffer full is dropped like one with a bad CRC. Only a damaged
  // header gets there, since the far end keeps to its credit.
  wire data_good = data_end && crc_ok && !data_full && link_ready && !link_flush;
  wire data_accept = data_good && data_match;
  wire data_behind = !data_match && !data_ahead;

  assign buf_commit[0] = data_accept && !data_conn;
  assign buf_commit[1] = data_accept && data_conn;

  always @(posedge core_clk) begin
    if (!rst_n || link_flush) begin
      expected[0] <= 5'd0;
      expected[1] <= 5'd0;
      nak_done    <= 2'b00;
    end else begin
      if (buf_commit[0]) begin
        expected[0] <= expected[0] + 5'd1;
        nak_done[0] <= 1'b0;
      end else if (near_nak_req[0]) begin
        nak_done[0] <= 1'b1;
      end
      if (buf_commit[1]) begin
        expected[1] <= expected[1] + 5'd1;
        nak_done[1] <= 1'b0;
      end else if (near_nak_req[1]) begin
        nak_done[1] <= 1'b1;
      end
    end
  end

  // CONTROL PACKET OUTCOME
  wire ctrl_good = ctrl_end && crc_ok && !link_flush;
  wire status_good = ctrl_good && link_ready && ctrl_header[31:30] == TYPE_STATUS;
  wire init_good = ctrl_good && ctrl_header[31:30] == TYPE_INIT;
  // An INIT's totals count only when neither end is at zero, since a late copy of a fresh INIT
  // would otherwise move the credit total backwards.
  wire init_totals = ctrl_header[31:30] == TYPE_INIT && !ctrl_header[5] && !link_at_zero;
  wire totals_good = ctrl_good && link_ready && (ctrl_header[31:30] == TYPE_STATUS || init_totals);

  // TO THE TRANSMIT SIDE
  assign far_credit_valid = far_ack_valid;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      far_ack_valid    <= 2'b00;
      far_ack          <= 10'd0;
      far_credit       <= 10'd0;
      far_nak          <= 2'b00;
      far_init         <= 1'b0;
      far_init_seen    <= 1'b0;
      far_init_ready   <= 1'b0;
      far_init_fresh   <= 1'b0;
      far_data_ok      <= 1'b0;
      near_nak_req     <= 2'b00;
      near_status_req  <= 1'b0;
      st_pkt_crc       <= 1'b0;
    end else begin
      far_ack_valid[0]    <= totals_good || (data_good && !data_conn);
      far_ack_valid[1]    <= totals_good || (data_good && data_conn);
      if (data_good && !data_conn) begin
        far_ack[4:0]    <= data_ack;
        far_credit[4:0] <= data_credit;
      end else if (totals_good) begin
        far_ack[4:0]    <= ctrl_header[29:25];
        far_credit[4:0] <= ctrl_header[24:20];
      end
      if (data_good && data_conn) begin
        far_ack[9:5]    <= data_ack;
        far_credit[9:5] <= data_credit;
      end else if (totals_good) begin
        far_ack[9:5]    <= ctrl_header[19:15];
        far_credit[9:5] <= ctrl_header[14:10];
      end
      far_nak[0]      <= status_good && ctrl_header[9];
      far_nak[1]      <= status_good && ctrl_header[8];
      far_init        <= init_good;
      if (init_good) begin
        far_init_seen  <= ctrl_header[7];
        far_init_ready <= ctrl_header[6];
        far_init_fresh <= ctrl_header[5];
      end
      far_data_ok     <= data_accept;
      near_nak_req[0] <= data_good && !data_conn && data_ahead && !nak_done[0];
      near_nak_req[1] <= data_good && data_conn && data_ahead && !nak_done[1];
      near_status_req <= data_good && data_behind;
      st_pkt_crc      <= (data_end || ctrl_end) && !crc_ok && !link_flush;
    end
  end

endmodule
