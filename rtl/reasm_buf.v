// Receive buffers of both slots: frame CRC, cut-through forwarding to the ingress port and credit.
module reasm_buf (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        link_flush,

  input  wire [1:0]  buf_wr_en,
  input  wire [6:0]  buf_wr_addr,
  input  wire [63:0] buf_wr_data,
  input  wire        buf_start,
  input  wire [1:0]  buf_commit,
  input  wire        buf_slot,
  input  wire [3:0]  buf_count,
  input  wire        buf_sof,
  input  wire        buf_eof,
  input  wire [9:0]  near_expected,      // write pointers of both slots

  output reg  [63:0] in_data,
  output reg         in_slot,
  output reg         in_sof,
  output reg         in_eof,
  output reg         in_err,
  output reg         in_half,
  output reg         in_valid,
  input  wire [1:0]  in_ready,

  output wire [9:0]  near_credit,
  output reg         st_frame_err
);

  // FRAME CRC
  // The frame CRC is taken as the payload is written, and its verdict is kept
  // with the packet slot. Only one packet is written at a time, so one working
  // value serves both slots. It starts from the slot's value at its last
  // commit, and a word takes two cycles, its low dword in the write cycle and
  // its high dword in the next, which the parser leaves free of writes.
  reg  [31:0] frame_crc [0:1];
  reg  [31:0] work_crc;
  reg         work_bad;
  reg         high_due;                  // the high dword of last cycle's word is taken now

  wire        write_any = |buf_wr_en;
  wire [2:0]  write_word = buf_wr_addr[2:0];
  wire        commit_slot = buf_commit[1];
  wire [3:0]  commit_index = near_expected[5 * commit_slot +: 4];

  always @(posedge core_clk) begin
    if (!rst_n) begin
      high_due <= 1'b0;
    end else begin
      high_due <= write_any;
    end
  end

  wire [31:0] crc_dword = high_due ? buf_wr_data[63:32] : buf_wr_data[31:0];
  wire [31:0] crc_out;

  crc32_dword u_crc (
    .crc_in  (work_crc),
    .data    (crc_dword),
    .crc_out (crc_out)
  );

  // The last dword of a frame is its CRC: the high dword of the last word for
  // an odd count, else the low one.
  wire word_last = buf_eof && write_word == buf_count[3:1];
  wire check_now = word_last && (high_due ? buf_count[0] : write_any && !buf_count[0]);
  wire check_bad = !(&(work_crc ^ crc_dword));

  wire [31:0] work_crc_next = high_due || write_any ? crc_out : work_crc;
  wire        work_bad_next = check_now ? check_bad : work_bad;

  wire work_clk;
  wire commit_clk;

  clock_gate u_work_gate (
    .clk         (core_clk),
    .enable      (buf_start || write_any || high_due),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  clock_gate u_commit_gate (
    .clk         (core_clk),
    .enable      (|buf_commit),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always @(posedge work_clk) begin
    if (buf_start) begin
      work_crc <= buf_sof ? 32'hFFFFFFFF : frame_crc[buf_slot];
      work_bad <= 1'b0;
    end else begin
      work_crc <= work_crc_next;
      work_bad <= work_bad_next;
    end
  end

  // Commit pulses of the two slots never meet, so one gate serves both
  always @(posedge commit_clk) begin
    frame_crc[commit_slot] <= work_crc_next;
  end

  // SLOT STATE
  reg [3:0] desc_count [0:31];           // {slot, packet slot}
  reg       desc_sof   [0:31];
  reg       desc_eof   [0:31];
  reg       desc_bad   [0:31];

  always @(posedge commit_clk) begin
    desc_count[{commit_slot, commit_index}] <= buf_count;
    desc_sof[{commit_slot, commit_index}]   <= buf_sof;
    desc_eof[{commit_slot, commit_index}]   <= buf_eof;
    desc_bad[{commit_slot, commit_index}]   <= buf_eof && work_bad_next;
  end

  reg  [4:0]  read_ptr [0:1];
  reg  [2:0]  read_word [0:1];
  reg  [1:0]  head_valid;                // the SRAM output holds a beat not yet sent
  reg  [1:0]  head_sof;
  reg  [1:0]  head_eof;
  reg  [1:0]  head_half;
  reg  [1:0]  head_err;
  reg  [1:0]  head_last;                 // last beat of its packet slot
  reg  [1:0]  frame_open;                // sof sent, eof not yet
  reg  [1:0]  frame_cut;                 // an err beat is owed after a flush
  reg  [4:0]  credit [0:1];
  reg         last_pick;

  wire [63:0] read_data [0:1];
  wire [1:0]  fetch;
  wire [1:0]  pick;

  assign near_credit = {credit[1], credit[0]};

  genvar slot;
  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot

      // PACKET SLOT BEING READ
      wire [4:0] index = {slot == 1, read_ptr[slot][3:0]};
      wire [3:0] count = desc_count[index];
      wire       final_word = read_word[slot] == count[3:1];
      wire       first_word = read_word[slot] == 3'd0;
      wire       frame_end = desc_eof[index] && final_word;

      assign fetch[slot] = !link_flush && !frame_cut[slot] && !head_valid[slot] && read_ptr[slot] != near_expected[5 * slot +: 5];

      sram_1r1w_128x64 u_sram (
        .clk     (core_clk),
        .wr_en   (buf_wr_en[slot]),
        .wr_addr (buf_wr_addr),
        .wr_data (buf_wr_data),
        .rd_en   (fetch[slot]),
        .rd_addr ({read_ptr[slot][3:0], read_word[slot]}),
        .rd_data (read_data[slot])
      );

      always @(posedge core_clk) begin
        if (fetch[slot]) begin
          head_sof[slot]  <= desc_sof[index] && first_word;
          head_eof[slot]  <= frame_end;
          head_half[slot] <= frame_end && !count[0];
          head_err[slot]  <= frame_end && desc_bad[index];
          head_last[slot] <= final_word;
        end
      end

      always @(posedge core_clk) begin
        if (!rst_n || link_flush) begin
          read_ptr[slot]   <= 5'd0;
          read_word[slot]  <= 3'd0;
          head_valid[slot] <= 1'b0;
        end else if (fetch[slot]) begin
          read_ptr[slot]   <= final_word ? read_ptr[slot] + 5'd1 : read_ptr[slot];
          read_word[slot]  <= final_word ? 3'd0 : read_word[slot] + 3'd1;
          head_valid[slot] <= 1'b1;
        end else if (pick[slot]) begin
          head_valid[slot] <= 1'b0;
        end
      end

      // CREDIT AND OPEN FRAMES
      wire sent = pick[slot] && !frame_cut[slot];

      always @(posedge core_clk) begin
        if (!rst_n || link_flush) begin
          credit[slot] <= 5'd0;
        end else if (sent && head_last[slot]) begin
          credit[slot] <= credit[slot] + 5'd1;
        end
      end

      always @(posedge core_clk) begin
        if (!rst_n) begin
          frame_open[slot] <= 1'b0;
          frame_cut[slot]  <= 1'b0;
        end else if (pick[slot] && frame_cut[slot]) begin
          frame_open[slot] <= 1'b0;
          frame_cut[slot]  <= 1'b0;
        end else if (link_flush) begin
          frame_cut[slot]  <= frame_open[slot];
        end else if (sent && head_sof[slot]) begin
          frame_open[slot] <= !head_eof[slot];
        end else if (sent && head_eof[slot]) begin
          frame_open[slot] <= 1'b0;
        end
      end

    end
  endgenerate

  // INGRESS PORT
  // in_ready is used in the cycle it is seen, so that a beat goes out only in
  // the cycle after its slot was ready. Beats wait in the SRAM output.
  wire [1:0] offer = in_ready & (frame_cut | (head_valid & {2{!link_flush}}));

  assign pick[1] = offer[1] && (!offer[0] || !last_pick);
  assign pick[0] = offer[0] && !pick[1];

  wire [1:0] pick_head = pick & ~frame_cut;
  wire       pick_cut = |(pick & frame_cut);

  always @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid     <= 1'b0;
      in_slot      <= 1'b0;
      in_sof       <= 1'b0;
      in_eof       <= 1'b0;
      in_err       <= 1'b0;
      in_half      <= 1'b0;
      last_pick    <= 1'b0;
      st_frame_err <= 1'b0;
    end else begin
      in_valid     <= |pick;
      in_slot      <= pick[1];
      in_sof       <= |(pick_head & head_sof);
      in_eof       <= pick_cut || |(pick_head & head_eof);
      in_err       <= pick_cut || |(pick_head & head_err);
      in_half      <= pick_cut || |(pick_head & head_half);
      st_frame_err <= |(pick_head & head_err);
      if (|pick) begin
        last_pick <= pick[1];
      end
    end
  end

  wire out_clk;

  clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (|pick),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    in_data <= pick_cut ? 64'd0 : pick[1] ? read_data[1] : read_data[0];
  end

endmodule
