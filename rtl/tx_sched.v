// Transmit scheduler that picks a control packet, slot 0 or slot 1 at each packet boundary.
module tx_sched (
  input  wire        core_clk,
  input  wire        rst_n,

  // PACKET BOUNDARY AND GRANT
  input  wire        pkt_ready,
  output reg         grant_valid,
  output reg         grant_ctrl,
  output reg         grant_slot,
  output reg  [4:0]  grant_seq,

  // LINK CONTROL
  input  wire        link_ready,
  input  wire        send_ready,
  input  wire        link_flush,
  input  wire        ready_entry,
  input  wire        init_due,
  input  wire        status_due,
  input  wire [11:0] cfg_replay_timeout,

  // TRANSMIT BUFFER
  input  wire [9:0]  write_ptr,
  output wire [9:0]  ack_ptr,

  // FAR END TOTALS
  input  wire [1:0]  far_ack_valid,
  input  wire [9:0]  far_ack,
  input  wire [1:0]  far_nak,
  input  wire [1:0]  far_credit_valid,
  input  wire [9:0]  far_credit,

  output reg         st_replay
);

  // POINTERS AND REGISTERED FLAGS, 5 BITS OR 1 BIT A SLOT
  reg [9:0]  send;
  reg [9:0]  send_plus1;                  // send + 1, kept ready for the pick
  reg [9:0]  new_ptr;                     // next never sent
  reg [9:0]  ack;
  reg [9:0]  credit;                      // far end's freed total
  reg [1:0]  resend;                      // send != new_ptr
  reg [1:0]  req;
  reg        req_ctrl;
  reg [2:0]  last;                        // one-hot: control, slot 1, slot 0

  // Far-end ack totals: captured, checked and taken, then send follows
  reg [1:0]  cap_valid;
  reg [9:0]  cap_value;
  reg [1:0]  cap_nak;
  reg [1:0]  rewind;                      // move send to ack

  reg [23:0] timer;                       // 12 bits a slot
  reg [11:0] timeout;                     // configuration, registered at the lane edge
  reg [1:0]  replay_pending;

  assign ack_ptr = ack;

  // PICK
  // Three-way round robin over registered requests. A grant masks the next
  // cycle's pick, so the requests are always formed from updated pointers.
  // A slot is held back from a NAK's arrival, and while an ack of it is
  // checked and its rewind done, so that no packet behind ack is granted.
  wire enable = pkt_ready & ~grant_valid & ~link_flush;
  wire [1:0] nak_in = far_ack_valid & far_nak;
  wire [1:0] ask = req & ~(nak_in | cap_valid | rewind);

  wire pick0 = enable & ask[0] & (last[2] | (last[1] & ~req_ctrl) | (last[0] & ~ask[1] & ~req_ctrl));
  wire pick1 = enable & ask[1] & (last[0] | (last[2] & ~ask[0]) | (last[1] & ~req_ctrl & ~ask[0]));
  wire pick2 = enable & req_ctrl & (last[1] | (last[0] & ~ask[1]) | (last[2] & ~ask[0] & ~ask[1]));
  wire [1:0] pick = {pick1, pick0};

  always @(posedge core_clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_ctrl  <= 1'b0;
      grant_slot  <= 1'b0;
      grant_seq   <= 5'd0;
      last        <= 3'b100;
    end else begin
      grant_valid <= pick0 | pick1 | pick2;
      grant_ctrl  <= pick2;
      grant_slot  <= pick1;
      grant_seq   <= pick1 ? send[9:5] : send[4:0];
      if (pick0 || pick1 || pick2) begin
        last <= {pick2, pick1, pick0};
      end
    end
  end

  // CONTROL REQUEST
  // A due STATUS waits for the spare dwords of a DATA packet while one is
  // requested. The request lags the due flags by a cycle, and tx_pkt skips a
  // grant that finds nothing due.
  always @(posedge core_clk) begin
    if (!rst_n) begin
      req_ctrl <= 1'b0;
    end else begin
      req_ctrl <= init_due | (status_due & ~req[0] & ~req[1]);
    end
  end

  // PER-SLOT NEXT STATE
  integer s;
  integer k;

  reg [9:0]  send_after;                  // send after this cycle's rewind
  reg [9:0]  offset;
  reg [1:0]  in_window;
  reg [1:0]  moving;
  reg [1:0]  ahead;
  reg [1:0]  outstanding;
  reg [1:0]  fire;
  reg [1:0]  replay;
  reg [1:0]  record_next;
  reg [9:0]  credit_next;
  reg [9:0]  margin;
  reg [1:0]  resend_next;
  reg [1:0]  fresh_next;
  reg [1:0]  credit_ok_next;

  always @(*) begin
    for (s = 0; s < 2; s = s + 1) begin

      // CHECK A CAPTURED ACK
      // Send may lag ack by a cycle after this, and no pick of the slot
      // happens in the cycle of the rewind that follows.
      send_after[5*s +: 5] = rewind[s] ? ack[5*s +: 5] : send[5*s +: 5];
      offset[5*s +: 5]     = cap_value[5*s +: 5] - ack[5*s +: 5];
      in_window[s] = cap_valid[s] & (offset[5*s +: 5] <= new_ptr[5*s +: 5] - ack[5*s +: 5]);
      moving[s]    = in_window[s] & (offset[5*s +: 5] != 5'd0);
      ahead[s]     = offset[5*s +: 5] > send_after[5*s +: 5] - ack[5*s +: 5];

      // REPLAY TIMER
      // An ack that moves in the same cycle wins over the expiry.
      outstanding[s] = ack[5*s +: 5] != new_ptr[5*s +: 5];
      fire[s] = link_ready & outstanding[s] & ~moving[s]
              & (timer[12*s +: 12] >= timeout);
      replay[s] = fire[s] | (in_window[s] & cap_nak[s]);
      record_next[s] = (in_window[s] & (cap_nak[s] | ahead[s])) | fire[s] | ready_entry;

      resend_next[s] = send_after[5*s +: 5] != new_ptr[5*s +: 5];

      // FRESH PACKET AND CREDIT FLAGS
      // A pick is never followed by another in the next cycle, so these
      // flags are taken from the pointers as they stand, off the loop.
      credit_next[5*s +: 5] = far_credit_valid[s] ? far_credit[5*s +: 5] : credit[5*s +: 5];
      margin[5*s +: 5]      = credit_next[5*s +: 5] + 5'd16 - new_ptr[5*s +: 5];
      fresh_next[s]         = new_ptr[5*s +: 5] != write_ptr[5*s +: 5];
      credit_ok_next[s]     = margin[5*s +: 5] != 5'd0;
    end
  end

  // CONFIGURATION
  // The timeout comes from one register in the top for every lane, so it is taken into a flop
  // here before it meets the timer compare.
  always @(posedge core_clk) begin
    timeout <= cfg_replay_timeout;
  end

  // PER-SLOT REGISTERS
  always @(posedge core_clk) begin
    if (!rst_n) begin
      send       <= 10'd0;
      send_plus1 <= {5'd1, 5'd1};
      new_ptr    <= 10'd0;
      ack        <= 10'd0;
      credit     <= 10'd0;
      resend     <= 2'b00;
      req        <= 2'b00;
      cap_valid  <= 2'b00;
      cap_nak    <= 2'b00;
      rewind     <= 2'b00;
      timer      <= 24'd0;
    end else begin
      for (k = 0; k < 2; k = k + 1) begin
        cap_valid[k]        <= far_ack_valid[k];
        cap_nak[k]          <= far_nak[k];
        rewind[k]           <= record_next[k];
        credit[5*k +: 5]    <= credit_next[5*k +: 5];
        resend[k]           <= resend_next[k];
        req[k]              <= send_ready & ~nak_in[k]
                             & (resend_next[k] | (fresh_next[k] & credit_ok_next[k]));

        if (in_window[k]) begin
          ack[5*k +: 5] <= cap_value[5*k +: 5];
        end

        if (rewind[k]) begin
          send[5*k +: 5]       <= ack[5*k +: 5];
          send_plus1[5*k +: 5] <= ack[5*k +: 5] + 5'd1;
        end else if (pick[k]) begin
          send[5*k +: 5]       <= send_plus1[5*k +: 5];
          send_plus1[5*k +: 5] <= send_plus1[5*k +: 5] + 5'd1;
        end

        if (pick[k] && !resend[k]) begin
          new_ptr[5*k +: 5] <= new_ptr[5*k +: 5] + 5'd1;
        end

        if (!outstanding[k] || fire[k] || moving[k]) begin
          timer[12*k +: 12] <= 12'd0;
        end else begin
          timer[12*k +: 12] <= timer[12*k +: 12] + 12'd1;
        end

        if (link_flush) begin
          send[5*k +: 5]       <= 5'd0;
          send_plus1[5*k +: 5] <= 5'd1;
          new_ptr[5*k +: 5]        <= 5'd0;
          ack[5*k +: 5]        <= 5'd0;
          credit[5*k +: 5]     <= 5'd0;
          resend[k]            <= 1'b0;
          req[k]               <= 1'b0;
          cap_valid[k]         <= 1'b0;
          rewind[k]            <= 1'b0;
          timer[12*k +: 12]    <= 12'd0;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    cap_value <= far_ack;
  end

  // REPLAY EVENTS
  // One pulse a cycle for each replay started, since both slots can start
  // one in the same cycle.
  wire [1:0] replays = {1'b0, replay[0]} + {1'b0, replay[1]};
  wire       replay_out = (replay_pending != 2'd0) | (replays != 2'd0);

  always @(posedge core_clk) begin
    if (!rst_n) begin
      replay_pending <= 2'd0;
      st_replay      <= 1'b0;
    end else begin
      replay_pending <= replay_pending + replays - {1'b0, replay_out};
      st_replay      <= replay_out;
    end
  end

endmodule
