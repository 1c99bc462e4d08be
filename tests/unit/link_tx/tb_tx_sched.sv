// Scheduler testbench: a far end with loss, NAKs, credit and timers against tx_sched's pointers and grants.
module tb_tx_sched;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n;
  logic        pkt_ready;
  logic        grant_valid;
  logic        grant_ctrl;
  logic        grant_slot;
  logic [4:0]  grant_seq;
  logic        link_ready;
  logic        link_flush;
  logic        ready_entry;
  logic        init_due;
  logic        status_due;
  logic [11:0] cfg_replay_timeout;
  logic [9:0]  write_ptr;
  logic [9:0]  ack_ptr;
  logic [1:0]  far_ack_valid;
  logic [9:0]  far_ack;
  logic [1:0]  far_nak;
  logic [1:0]  far_credit_valid;
  logic [9:0]  far_credit;
  logic        st_replay;

  tx_sched u_tx_sched (
    .core_clk           (clk),
    .rst_n              (rst_n),
    .pkt_ready          (pkt_ready),
    .grant_valid        (grant_valid),
    .grant_ctrl         (grant_ctrl),
    .grant_slot         (grant_slot),
    .grant_seq          (grant_seq),
    .link_ready         (link_ready),
    .send_ready         (link_ready),
    .link_flush         (link_flush),
    .ready_entry        (ready_entry),
    .init_due           (init_due),
    .status_due         (status_due),
    .cfg_replay_timeout (cfg_replay_timeout),
    .write_ptr          (write_ptr),
    .ack_ptr            (ack_ptr),
    .far_ack_valid      (far_ack_valid),
    .far_ack            (far_ack),
    .far_nak            (far_nak),
    .far_credit_valid   (far_credit_valid),
    .far_credit         (far_credit),
    .st_replay          (st_replay)
  );

  function automatic int distance(logic [4:0] from, logic [4:0] to);
    return int'(5'(to - from));
  endfunction

  // SENDER SIDE OF THE BENCH
  logic [4:0] write [2];
  logic [4:0] sent_new [2];              // next never-sent sequence as seen in the grants
  int         written [2];
  int         busy_cycles;
  bit         ready_next;
  bit         flush_last;
  bit         hold_busy;                 // no packet boundary
  int         cycle;
  int         errors;
  int         grants [3];
  int         new_grants;
  int         resent_grants;
  int         replay_pulses;
  int         naks_sent;
  int         timer_checks;
  int         nak_checks;
  int         rewind_checks;
  bit         meet_armed;
  int         meet_cycle;
  int         meets;
  int         bogus_acks;
  int         ahead_acks;
  int         max_new_over_credit;
  logic [9:0] credit_at_pick;            // the scheduler's credit totals in the cycle of a pick

  // FAR END MODEL
  typedef struct packed {
    int          due;
    logic        slot;
    logic [4:0]  seq;
  } flight_t;

  typedef struct packed {
    int          due;
    logic        slot;
    logic [4:0]  ack;
    logic        nak;
    logic [4:0]  credit;
  } reply_t;

  flight_t    in_flight [$];
  reply_t     replies [$];
  logic [4:0] expected [2];
  logic [4:0] freed [2];                 // receive slots freed, as the far end's total
  int         held [2];
  bit         nak_done [2];
  int         loss_percent;
  int         drain_mod;                 // far transport takes a packet one cycle in this many
  int         bogus_percent;             // per mille of cycles with a bogus ack total
  int         reply_delay;
  bit         far_mute;                  // the far end stops answering
  int         status_timer;

  // NAK and timer expectations on the next grant of each slot
  bit         expect_rewind [2];
  logic [4:0] rewind_to [2];
  int         rewind_cycle [2];
  int         last_rewind [2];
  int         last_ack_move [2];
  logic [4:0] last_ack [2];

  always @(posedge clk) begin
    if (!rst_n) begin
      pkt_ready        <= 1'b0;
      far_ack_valid    <= 2'b00;
      far_credit_valid <= 2'b00;
      far_nak          <= 2'b00;
      busy_cycles = 0;
    end else begin
      cycle++;
      if (cycle > 80000) $fatal(1, "tb_tx_sched FAILED: no end after %0d cycles", cycle);

      // tx_pkt model: busy for a packet's worth of cycles after each grant
      if (grant_valid) busy_cycles = grant_ctrl ? 2 : 4 + ($urandom % 40);
      if (busy_cycles > 0) busy_cycles--;
      ready_next = busy_cycles == 0 && !grant_valid && !hold_busy && ($urandom % 8 != 0);
      pkt_ready <= ready_next;

      if (st_replay) replay_pulses++;

      // GRANT CHECKS
      // A grant picked in the cycle of a flush is left to the packet builder.
      if (grant_valid && !link_flush && !flush_last) begin
        grants[grant_ctrl ? 2 : int'(grant_slot)]++;
        if (!grant_ctrl) begin
          int s;
          s = grant_slot;
          if (!link_ready) begin
            $error("DATA grant while the link is not ready");
            errors++;
          end
          // the sequence must lie between ack and write
          if (distance(ack_ptr[5*s +: 5], grant_seq) >= distance(ack_ptr[5*s +: 5], write[s])) begin
            $error("slot %0d: grant of %0d outside ack %0d and write %0d", s, grant_seq,
                   ack_ptr[5*s +: 5], write[s]);
            errors++;
          end
          // After a NAK the slot's next grant resends from its value, and a
          // pick made in the cycle of the NAK's arrival is the first affected.
          // The same holds after a return to READY, from the ack of then.
          if (expect_rewind[s] && cycle >= rewind_cycle[s] + 2) begin
            logic [4:0] expect_seq;
            int         past;
            past = distance(rewind_to[s], ack_ptr[5*s +: 5]);
            expect_seq = (past > 0 && past <= 16) ? ack_ptr[5*s +: 5] : rewind_to[s];
            if (grant_seq != expect_seq) begin
              $error("slot %0d: grant of %0d after a rewind to %0d", s, grant_seq, expect_seq);
              errors++;
            end
            rewind_checks++;
            expect_rewind[s] = 1'b0;
          end
          if (grant_seq == sent_new[s]) begin
            // a new packet needs 16 + credit - new >= 1 at the far end's last total
            if (5'(5'd16 + credit_at_pick[5*s +: 5] - sent_new[s]) == 5'd0) begin
              $error("slot %0d: new packet %0d sent without credit", s, grant_seq);
              errors++;
            end
            sent_new[s]++;
            new_grants++;
          end else begin
            if (distance(grant_seq, sent_new[s]) > 16) begin
              $error("slot %0d: grant of %0d beyond the next new packet %0d", s, grant_seq, sent_new[s]);
              errors++;
            end
            resent_grants++;
          end
          if (distance(credit_at_pick[5*s +: 5], sent_new[s]) <= 16
              && distance(credit_at_pick[5*s +: 5], sent_new[s]) > max_new_over_credit)
            max_new_over_credit = distance(credit_at_pick[5*s +: 5], sent_new[s]);
          if ($urandom % 100 >= loss_percent)
            in_flight.push_back('{due: cycle + 20 + ($urandom % 30), slot: grant_slot, seq: grant_seq});
        end
      end

      credit_at_pick = u_tx_sched.credit;
      flush_last = link_flush;

      // The timer must fire once ack has stood still with packets outstanding.
      for (int s = 0; s < 2; s++) begin
        if (ack_ptr[5*s +: 5] != last_ack[s] || ack_ptr[5*s +: 5] == sent_new[s] || !link_ready) begin
          last_ack[s] = ack_ptr[5*s +: 5];
          last_ack_move[s] = cycle;
        end else if (cycle - last_ack_move[s] == int'(cfg_replay_timeout) + 4) begin
          if (last_rewind[s] <= last_ack_move[s]) begin
            $error("slot %0d: no replay after %0d cycles without an ack", s, cfg_replay_timeout);
            errors++;
          end
          timer_checks++;
        end
        if (u_tx_sched.rewind[s]) last_rewind[s] = cycle;
      end

      // FAR END RECEIVES
      while (in_flight.size() != 0 && in_flight[0].due <= cycle) begin
        flight_t f;
        int      ahead;
        f = in_flight.pop_front();
        ahead = distance(expected[f.slot], f.seq);
        if (ahead == 0) begin
          if (held[f.slot] >= 16) begin
            $error("slot %0d: packet %0d overruns the far receive buffer", f.slot, f.seq);
            errors++;
          end
          held[f.slot]++;
          expected[f.slot]++;
          nak_done[f.slot] = 1'b0;
          replies.push_back('{due: cycle + reply_delay, slot: f.slot, ack: expected[f.slot],
                              nak: 1'b0, credit: freed[f.slot]});
        end else if (ahead < 16) begin
          if (!nak_done[f.slot]) begin
            nak_done[f.slot] = 1'b1;
            naks_sent++;
            replies.push_back('{due: cycle + reply_delay, slot: f.slot, ack: expected[f.slot],
                                nak: 1'b1, credit: freed[f.slot]});
          end
        end else begin
          replies.push_back('{due: cycle + reply_delay, slot: f.slot, ack: expected[f.slot],
                              nak: 1'b0, credit: freed[f.slot]});
        end
      end

      // The far transport drains its buffer.
      for (int s = 0; s < 2; s++) begin
        if (held[s] > 0 && $urandom % drain_mod == 0) begin
          held[s]--;
          freed[s]++;
        end
      end
      status_timer++;
      if (status_timer >= 150 && !far_mute) begin
        status_timer = 0;
        for (int s = 0; s < 2; s++)
          replies.push_back('{due: cycle + reply_delay, slot: s[0], ack: expected[s], nak: 1'b0,
                              credit: freed[s]});
      end

      // FAR END ANSWERS, one total per slot and cycle
      far_ack_valid <= 2'b00;
      far_credit_valid <= 2'b00;
      far_nak <= 2'b00;
      // An ack placed so that its capture meets the slot 0 timer's expiry
      if (meet_armed && u_tx_sched.timer[11:0] == cfg_replay_timeout - 2
          && ack_ptr[4:0] != expected[0]) begin
        far_ack_valid[0] <= 1'b1;
        far_credit_valid[0] <= 1'b1;
        far_ack[4:0] <= ack_ptr[4:0] + 5'd1;
        far_nak[0] <= 1'b0;
        far_credit[4:0] <= freed[0];
        meet_armed = 1'b0;
        meet_cycle = cycle;
      end
      if (meet_cycle != 0 && cycle == meet_cycle + 2) begin
        if (!u_tx_sched.moving[0] || u_tx_sched.timer[11:0] != cfg_replay_timeout) begin
          $error("the ack did not meet the timer's expiry");
          errors++;
        end
        meets++;
      end
      if (meet_cycle != 0 && cycle == meet_cycle + 3) begin
        if (u_tx_sched.rewind[0]) begin
          $error("the timer replayed in the cycle of a moving ack");
          errors++;
        end
        meet_cycle = 0;
      end

      for (int s = 0; s < 2; s++) begin
        if (s == 0 && meet_cycle != 0) continue;
        // Now and then an ack total outside the outstanding packets, which
        // must be ignored.
        if (bogus_percent != 0 && link_ready && !far_mute && $urandom % 1000 < bogus_percent) begin
          far_ack_valid[s] <= 1'b1;
          far_nak[s] <= $urandom % 2;
          far_ack[5*s +: 5] <= 5'(sent_new[s] + 1 + ($urandom % 14));
          bogus_acks++;
          continue;
        end
        for (int i = 0; i < replies.size(); i++) begin
          // Most NAKs are held for a cycle with a packet boundary, where they
          // meet a pick of the same slot.
          if (replies[i].slot == s && replies[i].due <= cycle
              && !(replies[i].nak && !ready_next && replies[i].due + 60 > cycle)) begin
            if (!far_mute && link_ready && $urandom % 100 >= loss_percent) begin
              far_ack_valid[s] <= 1'b1;
              far_credit_valid[s] <= 1'b1;
              far_ack[5*s +: 5] <= replies[i].ack;
              far_nak[s] <= replies[i].nak;
              far_credit[5*s +: 5] <= replies[i].credit;
              if (replies[i].nak) begin
                expect_rewind[s] = 1'b1;
                rewind_cycle[s] = cycle;
                rewind_to[s] = replies[i].ack;
                nak_checks++;
              end
            end
            replies.delete(i);
            break;
          end
        end
      end

      // TRANSPORT FILLS THE TRANSMIT BUFFER
      for (int s = 0; s < 2; s++) begin
        if (written[s] > 0 && distance(ack_ptr[5*s +: 5], write[s]) < 16 && $urandom % 3 == 0) begin
          write[s]++;
          written[s]--;
        end
      end
      write_ptr <= {write[1], write[0]};
    end
  end

  // CONTROL REQUESTS
  always @(posedge clk) begin
    if (grant_valid && grant_ctrl) begin
      init_due <= 1'b0;
      status_due <= 1'b0;
    end else if ($urandom % 200 == 0) begin
      init_due <= !link_ready;
      status_due <= link_ready;
    end
  end

  // POINTER ORDER
  always @(posedge clk) begin
    if (rst_n && (u_tx_sched.in_window & u_tx_sched.ahead & ~u_tx_sched.cap_nak) != 2'b00) ahead_acks++;
    if (rst_n && !link_flush) begin
      for (int s = 0; s < 2; s++) begin
        if (!u_tx_sched.rewind[s]
            && (distance(ack_ptr[5*s +: 5], u_tx_sched.send[5*s +: 5]) > distance(ack_ptr[5*s +: 5], u_tx_sched.new_ptr[5*s +: 5])
                || distance(ack_ptr[5*s +: 5], u_tx_sched.new_ptr[5*s +: 5]) > distance(ack_ptr[5*s +: 5], write_ptr[5*s +: 5])
                || distance(ack_ptr[5*s +: 5], write_ptr[5*s +: 5]) > 16)) begin
          $error("slot %0d: pointers out of order: ack %0d send %0d new %0d write %0d", s,
                 ack_ptr[5*s +: 5], u_tx_sched.send[5*s +: 5], u_tx_sched.new_ptr[5*s +: 5],
                 write_ptr[5*s +: 5]);
          errors++;
        end
      end
    end
  end

  // RUN
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_drained(int limit);
    int guard;
    guard = 0;
    while (guard < limit && (written[0] != 0 || written[1] != 0
           || ack_ptr[4:0] != write[0] || ack_ptr[9:5] != write[1])) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= limit) begin
      $error("not drained: written %0d %0d, ack %0d %0d, write %0d %0d", written[0], written[1],
             ack_ptr[4:0], ack_ptr[9:5], write[0], write[1]);
      errors++;
    end
  endtask

  task automatic reset_far;
    in_flight.delete();
    replies.delete();
    for (int s = 0; s < 2; s++) begin
      expected[s] = 0;
      freed[s] = 0;
      held[s] = 0;
      nak_done[s] = 1'b0;
      write[s] = 0;
      sent_new[s] = 0;
      written[s] = 0;
      expect_rewind[s] = 1'b0;
    end
  endtask

  int replays_before;
  int ahead_before;

  initial begin
    rst_n = 1'b0;
    link_ready = 1'b0;
    link_flush = 1'b0;
    ready_entry = 1'b0;
    init_due = 1'b0;
    status_due = 1'b0;
    cfg_replay_timeout = 12'd400;
    write_ptr = 10'd0;
    far_ack = 10'd0;
    far_credit = 10'd0;
    loss_percent = 0;
    bogus_percent = 0;
    drain_mod = 400;
    reply_delay = 40;
    far_mute = 1'b0;
    hold_busy = 1'b0;
    reset_far();
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;

    // INIT state: control grants only
    wait_cycles(20);
    written[0] = 40;
    written[1] = 40;
    wait_cycles(300);
    if (grants[0] + grants[1] != 0) begin
      $error("DATA granted before the link was ready");
      errors++;
    end
    @(negedge clk);
    link_ready = 1'b1;
    ready_entry = 1'b1;
    @(negedge clk);
    ready_entry = 1'b0;

    // Clean line, then loss of packets and answers (NAKs, timer)
    wait_drained(20000);
    $display("clean: %0d new, %0d resent, deepest new past credit %0d", new_grants, resent_grants,
             max_new_over_credit);
    if (max_new_over_credit != 16) begin
      $error("credit never reached its limit of 16 (%0d)", max_new_over_credit);
      errors++;
    end
    loss_percent = 10;
    drain_mod = 6;
    written[0] = 300;
    written[1] = 300;
    wait_drained(60000);
    $display("lossy: %0d new, %0d resent, %0d NAKs, %0d replay pulses", new_grants, resent_grants,
             naks_sent, replay_pulses);

    // A far end that stops answering: the timer resends
    loss_percent = 0;
    replays_before = replay_pulses;
    far_mute = 1'b1;
    written[0] = 5;
    written[1] = 5;
    wait_cycles(1500);
    if (replay_pulses - replays_before < 4) begin
      $error("%0d timer replays while the far end was silent", replay_pulses - replays_before);
      errors++;
    end
    far_mute = 1'b0;
    wait_drained(5000);

    // A far end that has taken packets answers only after the timer has
    // rewound send, so its ack passes send.
    ahead_before = ahead_acks;
    far_mute = 1'b1;
    written[0] = 8;
    written[1] = 8;
    wait_cycles(600);
    hold_busy = 1'b1;
    wait_cycles(int'(cfg_replay_timeout) + 50);
    far_mute = 1'b0;
    status_timer = 1000;
    wait_cycles(reply_delay + 10);
    hold_busy = 1'b0;
    if (ahead_acks - ahead_before < 1) begin
      $error("%0d acks passed send", ahead_acks - ahead_before);
      errors++;
    end
    wait_drained(5000);

    // An ack that moves in the cycle of the timer's expiry wins over it
    for (int n = 0; n < 3; n++) begin
      far_mute = 1'b1;
      written[0] = 3;
      wait_cycles(300);
      meet_armed = 1'b1;
      wait (meet_cycle != 0);
      wait (meet_cycle == 0);
      far_mute = 1'b0;
      wait_drained(5000);
    end

    // Answers slower than the replay timer, so acks pass the resent packets
    reply_delay = 700;
    bogus_percent = 20;
    written[0] = 60;
    written[1] = 60;
    wait_drained(30000);
    reply_delay = 40;
    bogus_percent = 0;
    if (bogus_acks < 10) begin
      $error("%0d bogus acks", bogus_acks);
      errors++;
    end

    // Loss of lock with packets outstanding, then READY again: resend from ack
    written[0] = 40;
    written[1] = 40;
    wait_cycles(400);
    @(negedge clk);
    link_ready = 1'b0;
    in_flight.delete();
    replies.delete();
    wait_cycles(200);
    @(negedge clk);
    link_ready = 1'b1;
    ready_entry = 1'b1;
    for (int s = 0; s < 2; s++) begin
      expect_rewind[s] = 1'b1;
      rewind_to[s] = ack_ptr[5*s +: 5];
      rewind_cycle[s] = cycle;
    end
    @(negedge clk);
    ready_entry = 1'b0;
    wait_drained(20000);

    // Flush in mid-traffic
    written[0] = 20;
    written[1] = 20;
    wait_cycles(150);
    @(negedge clk);
    link_flush = 1'b1;
    link_ready = 1'b0;
    reset_far();
    @(negedge clk);
    @(negedge clk);
    link_flush = 1'b0;
    if (ack_ptr != 10'd0 || u_tx_sched.send != 10'd0 || u_tx_sched.new_ptr != 10'd0) begin
      $error("pointers not at zero after a flush");
      errors++;
    end
    wait_cycles(60);
    @(negedge clk);
    link_ready = 1'b1;
    ready_entry = 1'b1;
    @(negedge clk);
    ready_entry = 1'b0;
    written[0] = 30;
    written[1] = 30;
    wait_drained(20000);

    if (grants[2] < 5 || grants[0] < 200 || grants[1] < 200 || naks_sent < 10 || nak_checks < 10
        || timer_checks < 1 || rewind_checks < 20 || meets != 3) begin
      $error("too little covered: grants %0d %0d %0d, %0d NAKs, %0d timer checks", grants[0],
             grants[1], grants[2], naks_sent, timer_checks);
      errors++;
    end
    $display("tb_tx_sched: grants %0d %0d %0d, %0d new, %0d resent, %0d NAKs, %0d replay pulses, %0d errors",
             grants[0], grants[1], grants[2], new_grants, resent_grants, naks_sent, replay_pulses, errors);
    if (errors != 0) $fatal(1, "tb_tx_sched FAILED");
    $display("tb_tx_sched PASSED");
    $finish;
  end

endmodule
