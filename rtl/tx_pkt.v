// Transmit packet builder that turns granted packets into 128-bit blocks for the PCS.
module tx_pkt (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // GRANT FROM TX_SCHED
  input  wire         grant_valid,
  input  wire         grant_ctrl,
  input  wire         grant_slot,
  input  wire [4:0]   grant_seq,
  output reg          pkt_ready,
  input  wire         link_flush,

  // TRANSMIT BUFFER
  output wire         desc_slot,
  output wire [3:0]   desc_index,
  input  wire [3:0]   desc_count,
  input  wire         desc_sof,
  input  wire         desc_eof,
  output wire [1:0]   txbuf_rd_en,
  output wire [6:0]   txbuf_rd_addr,
  input  wire [63:0]  txbuf_rd_data,

  // TOTALS AND CONTROL PACKETS
  input  wire [9:0]   near_expected,
  input  wire [9:0]   near_credit,
  input  wire [31:0]  ctrl_header,
  input  wire         init_due,
  input  wire         status_due,
  output wire         ctrl_sent,
  output wire         data_sent,

  // BLOCKS TO PCS_TX
  output wire [127:0] txb_data,
  output wire         txb_ctrl,
  output wire         txb_valid,
  input  wire         txb_ready
);

  // Three blocks queued cover the next packet's five-cycle start at the
  // PCS's fastest rate, a block every third cycle, with one block to spare.
  localparam DEPTH = 2'd3;

  // SEQUENCER
  reg       busy;
  reg       tail;                         // next step is the last block
  reg       cur_slot;
  reg [3:0] cur_index;
  reg [3:0] cur_count;
  reg [2:0] word;                         // next word to read
  reg [1:0] room;                         // block entries neither filled nor reserved

  // A flush purges the packet in progress and every queued block, and drops
  // a grant picked as it comes, so that nothing of the old state follows it
  // on the line. A DATA packet cut short ends at the next control block.
  wire start_data = grant_valid & ~grant_ctrl & ~link_flush;
  wire start_ctrl = grant_valid & grant_ctrl & ~link_flush;
  wire has_room   = room != 2'd0;

  // An odd word finishes a block whose entry was reserved with the even word.
  wire word_issue = start_data | (busy & ~tail & (word[0] | has_room) & ~link_flush);
  wire tail_issue = busy & tail & has_room & ~link_flush;
  wire ctrl_issue = start_ctrl & (init_due | status_due);
  wire tail_status = tail_issue & status_due & ~init_due;
  wire reserve    = start_data | (busy & ~tail & ~word[0] & has_room) | tail_issue | ctrl_issue;

  wire [2:0] word_now  = start_data ? 3'd0 : word;
  wire [3:0] count_now = start_data ? desc_count : cur_count;
  wire       slot_now  = start_data ? grant_slot : cur_slot;

  assign desc_slot     = grant_slot;
  assign desc_index    = grant_seq[3:0];
  assign txbuf_rd_addr = start_data ? {grant_seq[3:0], 3'd0} : {cur_index, word};
  assign txbuf_rd_en   = {word_issue & slot_now, word_issue & ~slot_now};

  assign ctrl_sent = tail_status | ctrl_issue;
  assign data_sent = start_data;

  wire pop = txb_ready & txb_valid;
  wire busy_next = start_data | (busy & ~tail_issue);
  wire [1:0] room_next = room - {1'b0, reserve} + {1'b0, pop};

  always @(posedge core_clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      tail      <= 1'b0;
      word      <= 3'd0;
      room      <= DEPTH;
      pkt_ready <= 1'b0;
    end else if (link_flush) begin
      busy      <= 1'b0;
      tail      <= 1'b0;
      room      <= DEPTH;
      pkt_ready <= 1'b1;
    end else begin
      busy      <= busy_next;
      room      <= room_next;
      pkt_ready <= ~busy_next & (room_next != 2'd0);
      if (start_data) begin
        word <= 3'd1;
        tail <= 1'b0;
      end else if (word_issue) begin
        word <= word + 3'd1;
        tail <= word == 3'd7;
      end else if (tail_issue) begin
        tail <= 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (start_data) begin
      cur_slot  <= grant_slot;
      cur_index <= grant_seq[3:0];
      cur_count <= desc_count;
    end
  end

  // DATA HEADER
  wire [4:0]  head_ack    = grant_slot ? near_expected[9:5] : near_expected[4:0];
  wire [4:0]  head_credit = grant_slot ? near_credit[9:5] : near_credit[4:0];
  wire [31:0] data_header = {2'b01, grant_slot, grant_seq, head_ack, head_credit,
                             desc_sof, desc_eof, desc_count, 8'h00};

  // STAGE 2: SRAM READ
  reg        s2_word;
  reg        s2_tail;
  reg        s2_ctrl;
  reg [2:0]  s2_index;
  reg [1:0]  s2_mask;
  reg [31:0] s2_header;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      s2_word <= 1'b0;
      s2_tail <= 1'b0;
      s2_ctrl <= 1'b0;
    end else begin
      s2_word <= word_issue;
      s2_tail <= tail_issue;
      s2_ctrl <= ctrl_issue;
    end
  end

  wire issue_clk;

  clock_gate u_issue_gate (
    .clk         (core_clk),
    .enable      (word_issue | tail_issue | ctrl_issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  // Payload dwords past the count go out as zero.
  always @(posedge issue_clk) begin
    s2_index  <= word_now;
    s2_mask  <= {{word_now, 1'b1} <= count_now, {word_now, 1'b0} <= count_now};
    if (start_data) begin
      s2_header <= data_header;
    end else if (tail_status || ctrl_issue) begin
      s2_header <= ctrl_header;
    end else begin
      s2_header <= 32'd0;
    end
  end

  wire [31:0] header_crc;

  tx_crc #(.DWORDS(1)) u_header_crc (
    .crc_in  (32'hFFFF_FFFF),
    .data    (s2_header),
    .crc_out (header_crc)
  );

  // STAGE 3: DWORD SELECT AND BLOCK ASSEMBLY
  reg        s3_word;
  reg        s3_tail;
  reg        s3_ctrl;
  reg [2:0]  s3_index;
  reg [31:0] s3_header;
  reg [31:0] s3_header_crc;
  reg [31:0] s3_low;
  reg [31:0] s3_high;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      s3_word <= 1'b0;
      s3_tail <= 1'b0;
      s3_ctrl <= 1'b0;
    end else begin
      s3_word <= s2_word & ~link_flush;
      s3_tail <= s2_tail & ~link_flush;
      s3_ctrl <= s2_ctrl & ~link_flush;
    end
  end

  wire read_clk;

  clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (s2_word | s2_tail | s2_ctrl),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    s3_index      <= s2_index;
    s3_header     <= s2_header;
    s3_header_crc <= header_crc;
    s3_low        <= s2_mask[0] ? txbuf_rd_data[31:0] : 32'd0;
    s3_high       <= s2_mask[1] ? txbuf_rd_data[63:32] : 32'd0;
  end

  wire first = s3_index == 3'd0;
  wire odd   = s3_index[0];

  reg [31:0] carry;                       // odd dword left over from the last block
  reg [95:0] part;                        // first three dwords of the block being built
  wire       build_clk;

  clock_gate u_build_gate (
    .clk         (core_clk),
    .enable      (s3_word | s3_tail | s3_ctrl),
    .test_enable (scan_en),
    .gated_clk   (build_clk)
  );

  always @(posedge build_clk) begin
    if (s3_word) begin
      if (odd) begin
        carry <= s3_high;
      end else begin
        part <= {s3_high, s3_low, first ? s3_header : carry};
      end
    end
  end

  // The CRC of a word is split, since it is linear: the data term here, and
  // the term of the running CRC in stage 4, so that the loop stays short.
  wire [31:0] data_term;

  tx_crc u_data_term (
    .crc_in  (32'd0),
    .data    ({s3_high, s3_low}),
    .crc_out (data_term)
  );

  // STAGE 4: RUNNING CRC AND BLOCK OUT
  reg         s4_word;
  reg         s4_tail;
  reg         s4_ctrl;
  reg         s4_first;
  reg         s4_push_word;
  reg         s4_block0;
  reg [127:0] s4_block;
  reg [31:0]  s4_header;
  reg [31:0]  s4_header_crc;
  reg [31:0]  s4_data_term;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      s4_word      <= 1'b0;
      s4_tail      <= 1'b0;
      s4_ctrl      <= 1'b0;
      s4_push_word <= 1'b0;
    end else begin
      s4_word      <= s3_word & ~link_flush;
      s4_tail      <= s3_tail & ~link_flush;
      s4_ctrl      <= s3_ctrl & ~link_flush;
      s4_push_word <= s3_word & odd & ~link_flush;
    end
  end

  always @(posedge build_clk) begin
    s4_first      <= first;
    s4_block0     <= s3_index == 3'd1;
    s4_block      <= {s3_low, s3_tail ? {64'd0, carry} : part};
    s4_header     <= s3_header;
    s4_header_crc <= s3_header_crc;
    s4_data_term  <= data_term;
  end

  reg  [31:0] crc;
  wire [31:0] crc_shifted;

  tx_crc u_crc_term (
    .crc_in  (s4_first ? s4_header_crc : crc),
    .data    (64'd0),
    .crc_out (crc_shifted)
  );

  wire crc_clk;

  clock_gate u_crc_gate (
    .clk         (core_clk),
    .enable      (s4_word),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always @(posedge crc_clk) begin
    crc <= crc_shifted ^ s4_data_term;
  end

  // The spare dwords of the last block hold a STATUS (nonzero type) or fill.
  wire [31:0] status_crc = s4_header[31] ? ~s4_header_crc : 32'd0;

  wire         push = s4_push_word | s4_tail | s4_ctrl;
  wire         push_ctrl = s4_ctrl | (s4_push_word & s4_block0);
  reg  [127:0] push_data;

  always @(*) begin
    if (s4_ctrl) begin
      push_data = {64'd0, ~s4_header_crc, s4_header};
    end else if (s4_tail) begin
      push_data = {status_crc, s4_header, ~crc, s4_block[31:0]};
    end else begin
      push_data = s4_block;
    end
  end

  // BLOCK FIFO
  wire [386:0] entries;                   // three of {ctrl, data}
  reg [1:0]   wr_ptr;
  reg [1:0]   rd_ptr;
  reg [1:0]   fill;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      wr_ptr <= 2'd0;
      rd_ptr <= 2'd0;
      fill   <= 2'd0;
    end else if (link_flush) begin
      wr_ptr <= 2'd0;
      rd_ptr <= 2'd0;
      fill   <= 2'd0;
    end else begin
      if (push) begin
        wr_ptr <= (wr_ptr == 2'd2) ? 2'd0 : wr_ptr + 2'd1;
      end
      if (pop) begin
        rd_ptr <= (rd_ptr == 2'd2) ? 2'd0 : rd_ptr + 2'd1;
      end
      fill <= fill + {1'b0, push} - {1'b0, pop};
    end
  end

  genvar e;

  generate
    for (e = 0; e < 3; e = e + 1) begin : gen_entry
      wire        entry_clk;
      reg [128:0] entry;

      clock_gate u_entry_gate (
        .clk         (core_clk),
        .enable      (push & (wr_ptr == e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= {push_ctrl, push_data};
      end

      assign entries[129*e +: 129] = entry;
    end
  endgenerate

  assign txb_valid = (fill != 2'd0) & ~link_flush;
  // The read pointer never reaches 3; entry 2 stands there too, so that no read falls past the queue.
  assign {txb_ctrl, txb_data} = rd_ptr[1] ? entries[258 +: 129] : rd_ptr[0] ? entries[129 +: 129] : entries[0 +: 129];

endmodule
