// Link control: INIT and READY states, flush, and the control packets that the lane owes.
module link_ctrl (
  input  wire        core_clk,
  input  wire        rst_n,

  input  wire        cfg_link_reset,
  input  wire        rx_lock,

  // RECEIVE SIDE
  input  wire        far_init,
  input  wire        far_init_seen,
  input  wire        far_init_ready,
  input  wire        far_init_fresh,
  input  wire        far_data_ok,
  input  wire [1:0]  far_ack_valid,
  input  wire [9:0]  near_expected,
  input  wire [9:0]  near_credit,
  input  wire [1:0]  near_nak_req,
  input  wire        near_status_req,

  // TRANSMIT SIDE
  input  wire        ctrl_sent,
  input  wire        data_sent,
  output reg         init_due,
  output reg         status_due,
  output reg  [31:0] ctrl_header,
  output reg         ready_entry,

  output reg         link_ready,
  output reg         send_ready,
  output reg         link_flush,
  output wire        link_at_zero,
  output wire        st_ready,
  output reg         st_nak
);

  localparam STATUS_WAIT = 8'd128;        // STATUS interval before queueing, so the line sees one within 256

  reg        init_seen;                   // an INIT was received in this stay in INIT
  reg        at_zero;                     // link state is at zero since reset or flush
  reg        answer;                      // an INIT with ready clear is to be answered
  reg        init_tick;                   // periodic INIT owed
  reg [5:0]  init_timer;
  reg [7:0]  status_timer;
  reg [1:0]  nak_pending;
  reg        duplicate;                   // a duplicate arrived since the last STATUS
  reg [19:0] sent_totals;                 // totals of the last STATUS
  reg [1:0]  nak_events;
  reg        link_reset;                  // LINK_RESET, registered at the lane edge

  assign st_ready = link_ready;
  assign link_at_zero = at_zero;

  // WHAT THE HEADER OF THIS CYCLE CARRIED
  wire sent_init   = ctrl_sent & init_due;
  wire sent_status = ctrl_sent & ~init_due;
  wire [1:0] sent_naks = sent_status ? {ctrl_header[8], ctrl_header[9]} : 2'b00;

  // LINK RESET
  // One configuration register in the top drives every lane's link reset, so it is taken into a
  // flop here before it reaches the link state.
  always @(posedge core_clk) begin
    if (!rst_n)
      link_reset <= 1'b0;
    else
      link_reset <= cfg_link_reset;
  end

  // FLUSH AND LINK STATE
  // A fresh INIT flushes this end when it is not at zero, except in READY
  // where one with init_seen set is a late copy from the start of this state.
  wire fresh_flush = far_init & far_init_fresh & ~at_zero & (~link_ready | ~far_init_seen);
  wire flush_now   = link_reset | fresh_flush;
  wire zero_now    = flush_now | (at_zero & ~data_sent & ~far_data_ok);
  wire leave       = flush_now | ~rx_lock;

  // An INIT is heard in INIT, or as it flushes this end, and only when its
  // fresh flag matches this end's own. Another INIT clears init_seen.
  wire heard       = far_init & (~link_ready | fresh_flush) & (far_init_fresh == zero_now);
  wire enter_ready = heard & far_init_seen & rx_lock & ~link_reset;
  wire ready_next  = (link_ready & ~leave) | enter_ready;
  wire seen_next   = ~ready_next & ~link_reset & rx_lock
                   & (heard | (init_seen & ~(far_init & ~link_ready)));

  // DATA waits until the far end is known to be READY too: from the ready
  // flag of its INITs, or from any DATA or STATUS that it sends.
  wire far_heard = (far_ack_valid != 2'b00) & ~far_init;
  wire send_next = ready_next & (enter_ready ? far_init_ready
                                : far_init ? far_init_ready
                                : (send_ready | far_heard));

  always @(posedge core_clk) begin
    if (!rst_n) begin
      link_ready  <= 1'b0;
      send_ready  <= 1'b0;
      link_flush  <= 1'b0;
      ready_entry <= 1'b0;
      init_seen   <= 1'b0;
      at_zero     <= 1'b1;
    end else begin
      link_ready  <= ready_next;
      send_ready  <= send_next;
      link_flush  <= flush_now;
      ready_entry <= enter_ready;
      init_seen   <= seen_next;
      at_zero     <= zero_now;
    end
  end

  // INIT
  // Sent every 64 cycles while not ready, and once to answer an INIT with
  // ready clear in either state.
  wire answer_next = (answer & ~sent_init) | (far_init & ~far_init_ready);
  wire tick_next   = ~ready_next & ((init_tick & ~sent_init) | (init_timer == 6'd63));

  always @(posedge core_clk) begin
    if (!rst_n) begin
      answer     <= 1'b0;
      init_tick  <= 1'b1;
      init_timer <= 6'd0;
    end else begin
      answer     <= answer_next;
      init_tick  <= tick_next;
      init_timer <= ready_next ? 6'd0 : init_timer + 6'd1;
    end
  end

  // STATUS
  // Due on the interval, on a NAK or duplicate, and whenever a total moved
  // since the last one.
  wire [19:0] totals = {near_expected[4:0], near_credit[4:0], near_expected[9:5], near_credit[9:5]};
  wire [19:0] sent_totals_next = sent_status ? ctrl_header[29:10] : sent_totals;
  wire [1:0]  nak_next = (nak_pending & ~sent_naks) | near_nak_req;
  wire        duplicate_next = (duplicate & ~sent_status) | near_status_req;
  wire [7:0]  status_timer_next = (sent_status | ~link_ready) ? 8'd0
                                : status_timer + {7'd0, status_timer != STATUS_WAIT};
  wire        init_due_next = answer_next | tick_next;
  wire        status_due_next = ready_next
                              & ((status_timer_next == STATUS_WAIT) | (nak_next != 2'b00) | duplicate_next
                                 | (totals != sent_totals_next));

  always @(posedge core_clk) begin
    if (!rst_n) begin
      nak_pending  <= 2'b00;
      duplicate    <= 1'b0;
      sent_totals  <= 20'd0;
      status_timer <= 8'd0;
      init_due     <= 1'b0;
      status_due   <= 1'b0;
    end else begin
      nak_pending  <= ready_next ? nak_next : 2'b00;
      duplicate    <= ready_next & duplicate_next;
      sent_totals  <= sent_totals_next;
      status_timer <= status_timer_next;
      init_due     <= init_due_next;
      status_due   <= status_due_next;
    end
  end

  // CONTROL HEADER
  // Formed from the same next state as the due flags, so that the header of
  // a cycle matches its flags.
  always @(posedge core_clk) begin
    if (init_due_next) begin
      ctrl_header <= {2'b11, totals, 2'b00, ready_next | seen_next, ready_next, zero_now, 5'd0};
    end else begin
      ctrl_header <= {2'b10, totals, nak_next[0], nak_next[1], 8'd0};
    end
  end

  // NAK EVENTS
  // One pulse a cycle for each slot's NAK sent, both can go in one STATUS.
  wire [1:0] naks_now = {1'b0, sent_naks[0]} + {1'b0, sent_naks[1]};
  wire       nak_out  = (nak_events != 2'd0) | (naks_now != 2'd0);

  always @(posedge core_clk) begin
    if (!rst_n) begin
      nak_events <= 2'd0;
      st_nak     <= 1'b0;
    end else begin
      nak_events <= nak_events + naks_now - {1'b0, nak_out};
      st_nak     <= nak_out;
    end
  end

endmodule
