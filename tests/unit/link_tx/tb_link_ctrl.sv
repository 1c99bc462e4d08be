// Link control testbench: INIT and READY rules, flush, and the STATUS and INIT owed, case by case.
module tb_link_ctrl;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n;
  logic        cfg_link_reset;
  logic        rx_lock;
  logic        far_init;
  logic        far_init_seen;
  logic        far_init_ready;
  logic        far_init_fresh;
  logic        far_data_ok;
  logic [9:0]  near_expected;
  logic [9:0]  near_credit;
  logic [1:0]  near_nak_req;
  logic        near_status_req;
  logic        ctrl_sent;
  logic        data_sent;
  logic        init_due;
  logic        status_due;
  logic [31:0] ctrl_header;
  logic        ready_entry;
  logic        link_ready;
  logic        send_ready;
  logic [1:0]  far_ack_valid;
  logic        link_flush;
  logic        st_ready;
  logic        st_nak;

  link_ctrl u_link_ctrl (
    .core_clk        (clk),
    .rst_n           (rst_n),
    .cfg_link_reset  (cfg_link_reset),
    .rx_lock         (rx_lock),
    .far_init        (far_init),
    .far_init_seen   (far_init_seen),
    .far_init_ready  (far_init_ready),
    .far_init_fresh  (far_init_fresh),
    .far_data_ok     (far_data_ok),
    .far_ack_valid   (far_ack_valid),
    .near_expected   (near_expected),
    .near_credit     (near_credit),
    .near_nak_req    (near_nak_req),
    .near_status_req (near_status_req),
    .ctrl_sent       (ctrl_sent),
    .data_sent       (data_sent),
    .init_due        (init_due),
    .status_due      (status_due),
    .ctrl_header     (ctrl_header),
    .ready_entry     (ready_entry),
    .link_ready      (link_ready),
    .send_ready      (send_ready),
    .link_flush      (link_flush),
    .st_ready        (st_ready),
    .st_nak          (st_nak)
  );

  int errors;
  int cycle;
  int flushes;
  int entries;
  int nak_pulses;
  int sent_inits;
  int sent_status;
  int last_init;
  int last_status;
  int longest_init_gap;
  int longest_status_gap;
  bit auto_send;                          // the packet builder takes every due control packet at once

  // Control packets leave as soon as they are due, and every header is checked.
  always @(posedge clk) begin
    cycle++;
    if (link_flush) flushes++;
    if (ready_entry) entries++;
    if (st_nak) nak_pulses++;
    if (st_ready != link_ready) begin
      $error("st_ready differs from link_ready");
      errors++;
    end
    if (ctrl_sent) begin
      if (init_due) begin
        if (ctrl_header[31:30] != 2'b11 || ctrl_header[9:8] != 2'b00 || ctrl_header[4:0] != 5'd0) begin
          $error("INIT header %h", ctrl_header);
          errors++;
        end
        if (ctrl_header[6] != link_ready) begin
          $error("INIT ready flag %b with link_ready %b", ctrl_header[6], link_ready);
          errors++;
        end
        if (!link_ready && cycle - last_init > longest_init_gap) longest_init_gap = cycle - last_init;
        last_init = cycle;
        sent_inits++;
      end else begin
        if (ctrl_header[31:30] != 2'b10 || ctrl_header[7:0] != 8'd0 || !status_due || !link_ready) begin
          $error("STATUS header %h, status_due %b, link_ready %b", ctrl_header, status_due, link_ready);
          errors++;
        end
        if (ctrl_header[29:10] != {near_expected[4:0], near_credit[4:0], near_expected[9:5],
                                   near_credit[9:5]}) begin
          $error("STATUS totals %h against %h %h", ctrl_header[29:10], near_expected, near_credit);
          errors++;
        end
        if (cycle - last_status > longest_status_gap) longest_status_gap = cycle - last_status;
        last_status = cycle;
        sent_status++;
      end
    end
    if (!link_ready) last_status = cycle;
  end

  assign ctrl_sent = auto_send && (init_due || status_due);

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic check(bit condition, string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // One good INIT from the far end, seen by rx_pkt
  task automatic far_sends_init(bit fresh, bit seen, bit ready);
    @(negedge clk);
    far_init = 1'b1;
    far_init_fresh = fresh;
    far_init_seen = seen;
    far_init_ready = ready;
    @(negedge clk);
    far_init = 1'b0;
    @(negedge clk);
  endtask

  task automatic pulse_data_sent;
    @(negedge clk);
    data_sent = 1'b1;
    @(negedge clk);
    data_sent = 1'b0;
  endtask

  task automatic handshake_from_zero;
    far_sends_init(1'b1, 1'b0, 1'b0);
    far_sends_init(1'b1, 1'b1, 1'b0);
  endtask

  int entries_before;
  int flushes_before;
  int inits_before;
  int status_before;
  int naks_before;

  initial begin
    rst_n = 1'b0;
    cfg_link_reset = 1'b0;
    rx_lock = 1'b1;
    far_init = 1'b0;
    far_init_seen = 1'b0;
    far_init_ready = 1'b0;
    far_init_fresh = 1'b0;
    far_data_ok = 1'b0;
    far_ack_valid = 2'b00;
    near_expected = 10'd0;
    near_credit = 10'd0;
    near_nak_req = 2'b00;
    near_status_req = 1'b0;
    data_sent = 1'b0;
    auto_send = 1'b1;
    wait_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;

    // AFTER RESET: INIT every 64 cycles, fresh, nothing heard
    wait_cycles(300);
    check(!link_ready && !link_flush, "not in INIT after reset");
    check(sent_inits >= 4 && longest_init_gap == 64, $sformatf("%0d INITs, longest gap %0d",
          sent_inits, longest_init_gap));
    auto_send = 1'b0;
    wait_cycles(70);
    check(init_due && ctrl_header[7:5] == 3'b001, $sformatf("INIT flags %b after reset", ctrl_header[7:5]));
    auto_send = 1'b1;

    // A non-fresh INIT does not match this end at zero and is not heard
    far_sends_init(1'b0, 1'b0, 1'b0);
    check(!u_link_ctrl.init_seen, "a non-fresh INIT was heard by a fresh end");

    // HANDSHAKE FROM ZERO: heard, then READY on init_seen, answered twice
    entries_before = entries;
    inits_before = sent_inits;
    far_sends_init(1'b1, 1'b0, 1'b0);
    check(!link_ready && u_link_ctrl.init_seen, "a fresh INIT not heard");
    check(sent_inits == inits_before + 1, "an INIT with ready clear was not answered at once");
    far_sends_init(1'b1, 1'b1, 1'b0);
    check(link_ready && entries == entries_before + 1, "READY not entered on an INIT with init_seen");
    check(!send_ready, "DATA allowed before the far end is known to be READY");
    check(sent_inits == inits_before + 2, "READY end did not answer an INIT with ready clear");
    far_sends_init(1'b1, 1'b1, 1'b1);
    check(sent_inits == inits_before + 2, "an INIT with ready set was answered");
    check(send_ready, "DATA not allowed after an INIT with ready set");
    check(link_ready && flushes == 0, "left READY on an INIT with ready set");

    // STATUS: interval, totals, NAKs and duplicates
    status_before = sent_status;
    wait_cycles(1000);
    check(sent_status - status_before >= 7 && longest_status_gap <= 129,
          $sformatf("%0d STATUS in 1000 cycles, longest gap %0d", sent_status - status_before,
                    longest_status_gap));
    auto_send = 1'b0;
    wait_cycles(5);
    @(negedge clk);
    near_expected = 10'h021;
    wait_cycles(2);
    check(status_due, "no STATUS owed after a total moved");
    auto_send = 1'b1;
    wait_cycles(2);
    check(!status_due, "STATUS still owed after it was sent");
    auto_send = 1'b0;
    naks_before = nak_pulses;
    @(negedge clk);
    near_nak_req = 2'b11;
    @(negedge clk);
    near_nak_req = 2'b00;
    wait_cycles(2);
    check(status_due && ctrl_header[9:8] == 2'b11, $sformatf("NAK bits %b", ctrl_header[9:8]));
    auto_send = 1'b1;
    wait_cycles(4);
    check(nak_pulses == naks_before + 2, $sformatf("%0d NAK pulses for two NAKs", nak_pulses - naks_before));
    check(!status_due, "STATUS still owed after its NAKs went");
    auto_send = 1'b0;
    @(negedge clk);
    near_status_req = 1'b1;
    @(negedge clk);
    near_status_req = 1'b0;
    wait_cycles(2);
    check(status_due && ctrl_header[9:8] == 2'b00, "no STATUS owed after a duplicate");
    auto_send = 1'b1;
    wait_cycles(2);

    // FRESH INIT WHILE NOT AT ZERO: flush, back to INIT, and the INIT is heard
    pulse_data_sent();
    wait_cycles(2);
    check(!u_link_ctrl.at_zero, "DATA sent left the state at zero");
    flushes_before = flushes;
    far_sends_init(1'b1, 1'b0, 1'b0);
    check(flushes == flushes_before + 1 && !link_ready, "no single-cycle flush on a fresh INIT");
    check(u_link_ctrl.at_zero && u_link_ctrl.init_seen, "flush did not return to zero with the INIT heard");
    far_sends_init(1'b1, 1'b1, 1'b0);
    check(link_ready && !send_ready, "READY not entered after the flush");
    // Any STATUS or DATA of the far end shows that it is READY
    @(negedge clk);
    far_ack_valid = 2'b01;
    @(negedge clk);
    far_ack_valid = 2'b00;
    wait_cycles(1);
    check(send_ready, "DATA not allowed after the far end's STATUS");

    // A fresh INIT from an end that has heard this one asks for no flush
    pulse_data_sent();
    flushes_before = flushes;
    far_sends_init(1'b1, 1'b1, 1'b0);
    check(flushes == flushes_before && link_ready, "flushed on a fresh INIT with init_seen");

    // A fresh INIT with init_seen flushes an end in INIT that is not at zero,
    // and is heard in the same cycle.
    @(negedge clk);
    rx_lock = 1'b0;
    @(negedge clk);
    rx_lock = 1'b1;
    wait_cycles(2);
    check(!link_ready && !u_link_ctrl.at_zero, "lock loss did not keep the state");
    flushes_before = flushes;
    entries_before = entries;
    far_sends_init(1'b1, 1'b1, 1'b1);
    check(flushes == flushes_before + 1 && u_link_ctrl.at_zero, "no flush on a fresh INIT in INIT");
    check(link_ready && send_ready && entries == entries_before + 1, "not READY on the flushing INIT");
    pulse_data_sent();
    flushes_before = flushes;

    // LOSS OF LOCK: INIT without flush, handshake between ends not at zero
    @(negedge clk);
    rx_lock = 1'b0;
    wait_cycles(3);
    check(!link_ready && flushes == flushes_before && !u_link_ctrl.at_zero, "lock loss handled wrongly");
    far_sends_init(1'b0, 1'b1, 1'b0);
    check(!link_ready, "READY entered without lock");
    @(negedge clk);
    rx_lock = 1'b1;
    auto_send = 1'b0;
    wait_cycles(70);
    check(init_due && ctrl_header[5] == 1'b0, "INIT after lock loss claims fresh");
    auto_send = 1'b1;
    entries_before = entries;
    far_sends_init(1'b0, 1'b1, 1'b0);
    check(link_ready && entries == entries_before + 1, "READY not entered after relock");

    // LINK RESET: held flush, no READY while held, then a fresh start
    @(negedge clk);
    cfg_link_reset = 1'b1;
    flushes_before = flushes;
    wait_cycles(20);
    check(flushes >= flushes_before + 17 && link_flush && !link_ready, $sformatf("flush not held by the link reset (%0d cycles, flush %b, ready %b)", flushes - flushes_before, link_flush, link_ready));
    far_sends_init(1'b1, 1'b1, 1'b0);
    check(!link_ready, "READY entered during link reset");
    @(negedge clk);
    cfg_link_reset = 1'b0;
    wait_cycles(3);
    check(!link_flush && u_link_ctrl.at_zero, "link reset left no zero state");
    handshake_from_zero();
    check(link_ready, "no READY after the link reset");

    // A received DATA packet also leaves zero
    @(negedge clk);
    far_data_ok = 1'b1;
    @(negedge clk);
    far_data_ok = 1'b0;
    far_ack_valid = 2'b00;
    wait_cycles(1);
    check(!u_link_ctrl.at_zero, "an accepted DATA packet left the state at zero");

    wait_cycles(20);
    $display("tb_link_ctrl: %0d INITs, %0d STATUS, %0d flush cycles, %0d READY entries, %0d errors",
             sent_inits, sent_status, flushes, entries, errors);
    if (errors != 0) $fatal(1, "tb_link_ctrl FAILED");
    $display("tb_link_ctrl PASSED");
    $finish;
  end

endmodule
