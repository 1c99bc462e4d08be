Mutation check of both levels
=============================

The sign-off mutation check draws 30 mutants over all modules and 20 more in
control logic, runs the testbench against each, and counts a mutant as caught
when a run fails or hangs. The lane is checked through the same testbench,
with its mutants in the lane module. We ran the check on each level in turn:

.. code-block:: sh

   signoff run signoff/sas_link.toml --only mutants -j 6 --out build/mutants/link
   signoff run signoff/sas_lane.toml --only mutants -j 6 --out build/mutants/lane

and read each survivor's line in ``mutants/mutants.csv`` against the RTL and
the testbench's runs. The survivors were:

.. code-block:: text

   survivor 26 (all): rtl/tx_sched.v:207: bit 4 of a constant inverted in 'if (link_flush) begin',
     in the logic of g_lane[6].u_lane.u_tx_sched.send
   survivor 95 (control): rtl/link_ctrl.v:79: '~link_ready' stuck at 1, in the logic of
     g_lane[1].u_lane.u_link_ctrl.heard
   survivor 100 (control): rtl/rx_pkt.v:153: g_lane[2].u_lane.u_rx_pkt.header_is_data stuck at 1 in
     'header_is_data || (block_continues && next_block != 3'd4)'
   survivor 102 (control): rtl/rx_pkt.v:362: g_lane[3].u_lane.u_rx_pkt.totals_good inverted as the
     condition of 'end else if (totals_good) begin'
   survivor 105 (control): rtl/link_ctrl.v:132: g_lane[5].u_lane.u_link_ctrl.sent_status stuck at 1
     as the condition of 'sent_status ? ctrl_header[29:10] : sent_totals'
   survivor 13 (all, lane): rtl/rs_dec.v:325: u_pcs_rx.u_rs_dec.root_count[0] stuck at 0 in
     'root_count == 2'd2'
   survivor 96 (control, lane): rtl/reasm_buf.v:221: '!last_pick' inverted, in the logic of
     u_reasm_buf.pick

Every new check was written from the interface specification and was seen to
fail on its mutant before it was committed. The RTL, the draw and the
sign-off settings are unchanged.

Killed by new tests
-------------------

Survivor 95 lets a lane that is already READY take a matching INIT as a new
handshake, so it enters READY again and resends from its oldest
unacknowledged packet. No run relocked a lane while its far end stayed READY,
which is the one case in which INITs reach a READY lane: the far end answers
every INIT that the relocking lane sent with ready clear, and the answers
still on the line arrive after the lane is READY again. The testbench now
follows the sequence numbers of every lane and slot on the line. While lanes
2 to 7 come out of the last link reset of the link reset run, lanes 1 and 0
lose block lock in turn through sixteen invalid sync headers, with a long
replay timer. While a lane is watched, a return to an older packet needs a NAK
on the far end's line or an INIT with ready clear before it. The mutant fails
with ``lane 1 went back from seq 19 to 19 on slot 1 with no NAK and no stay
out of READY``.

Survivor 26 restarts a slot's send pointer at 16 instead of 0 on a flush. A
flush normally leaves the lane in INIT, and its READY entry then rewinds the
pointer to the acknowledge pointer, which hides the fault. It shows only when
one INIT both flushes the lane and makes it READY, which the specification
allows (Link states: flush, totals, handshake): the lane is in INIT away from
zero, and the INIT is fresh, with ``init_seen`` set, from a far end that is
READY at zero. The link reset run now builds this case on lanes 6 and 7, whose
lines are crossed. Lane 7's transport is idle, every DATA packet of lane 6 is
lost on the line, and the first one also breaks the sync headers towards lane
6. Lane 6 thus leaves zero and then READY, while lane 7 stays READY at zero
and answers with fresh INITs. The sequence check requires new packets to count
up from 0 again, and the mutant fails with ``lane 6 sent seq 16 on slot 0,
neither the next new one (4) nor one of the 4 sent before it``.

Survivor 100 keeps a DATA packet open after a bad block, so the good blocks
behind it are taken as part of the packet and its CRC is checked over them.
Uncorrectable codewords were injected at random, but no run read the packet
CRC counter after them. The replay run now loses four codewords at random and
then one in the middle of a DATA packet of every lane, keeping its header and
last block, and expects five uncorrectable codewords and no packet CRC error
on every lane. The mutant fails with ``lane 2 counter 2 (packet CRC errors)
rose by 2``.

Survivor 105 makes a STATUS due only in the cycle in which a total moves, so
a change that meets no packet boundary waits for the STATUS interval, which
still held within 256 cycles. The workload run now checks, over its
measurement window, that every ack total changed by a new packet is reported
in the spare dwords of the far end's next DATA packet. A DATA packet that
starts more than 100 cycles (two DATA packets at the 24G pattern) after the
acknowledged packet's delivery must carry it. In the design the latest packet
without the report starts 57 cycles after the delivery, and the mutant fails
with ``lane 5 sent a DATA packet at cycle 7934 without a STATUS for ack 16 of
slot 1``.

Losing six codewords in the replay run at first let a mutant through that
the old five had caught:

.. code-block:: text

   survivor 3 (all): rtl/lane_counters.v:66: u_lane_counters.g_count[43].low_carry[12] inverted

It flips bit 12 of lane 7's uncorrectable counter at every event, so it shows
only in the difference over an odd number of events. The run now loses five in
all, and the mutant fails with ``lane 7 counter 1 (uncorrectable) rose by
4101``.

A kill that was the testbench's fault
-------------------------------------

The lane's mutant 21, which drops the block whose header completes block lock,
was caught before only by a false failure. At the link reset of lane 3, a
33-dword frame open at the ingress port was cut after 32 dwords, and its extra
beat (``eof``, ``err`` and ``half`` set, data zero) fell where the last dword
was due. The testbench took it for the frame's last beat and reported ``dword
32 is 0x00000000``. Any timing could meet this case, with or without a
mutant. The testbench now tells a cut beat from a true last beat by its
``err`` or its data, and mutant 21 is left as a survivor (below).

Left as survivors
-----------------

- **102, far-end totals of slot 1.** The inverted condition loads the slot 1
  ack and credit from the received control header in every cycle without a
  STATUS or slot 1 DATA result, and holds them in the cycle of a good STATUS.
  Blocks leave the receive PCS at least four cycles apart, so the header
  register holds its new value from the cycle before its CRC result, and no
  other result falls in that cycle. The held value is then the header's own,
  and the transmit side reads these totals only with their valid flag.
  Equivalent.
- **13, Reed-Solomon root count.** In two-error mode the error locator has a
  nonzero leading coefficient, so it has at most two roots among the 30
  positions, which are distinct powers of alpha. The count never reaches 3,
  the only value at which bit 0 matters. Equivalent.
- **96, order of the two slots at the lane's ingress port.** When both slots
  offer a beat in one cycle, the mutant takes the slot that went last instead
  of the other one. A slot cannot offer in two cycles in a row, so the other
  slot goes in the next cycle, and only the order of two beats of different
  connections changes. The specification leaves that order free, so no check
  written from it can see the difference.
- **21, the block that completes block lock.** The mutant drops that block,
  so in half of the pair phases the phase is fixed one codeword later and two
  more blocks after a lock gain are discarded as bad. The specification (Block
  lock and pair phase) gains lock after 64 valid headers and does not say
  whether the 64th block belongs to the locked stream, so both behaviours meet
  it. Either way the first codewords after a lock gain are discarded, and the
  link protocol recovers what they held.

Results
-------

Coverage was run with ``--only coverage`` and the testbench with ``--only
lock,design,bench``, each into its own folder under ``build/mutants``. Both
levels pass lock, design and bench with the new testbench, and the
four-state simulator passes all eleven runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - sas_link mutants, all
     - 29 of 30
     - 30 of 30
   * - sas_link mutants, control
     - 16 of 20
     - 19 of 20
   * - sas_lane mutants, all
     - 29 of 30
     - 28 of 30
   * - sas_lane mutants, control
     - 19 of 20
     - 19 of 20
   * - sas_link lines, branches
     - 99.72%, 99.68%
     - 99.72%, 99.68%
   * - sas_lane lines, branches
     - 100%, 100%
     - 100%, 100%
   * - Cycles of all eleven runs
     - 187,659
     - 189,657
   * - Link reset run, replay run (cycles)
     - 23,442 and 18,254
     - 25,676 and 18,018

The lane's figure fell by one only because mutant 21's earlier kill was false.
The block's four uncovered lines are unchanged: the upper half of a counter,
which counts after 65,536 events (``lane_counters``), and the discard of a
status read given up in a core reset (``stat_cross``). No new test aimed at
them.

Two first versions of the new checks failed the design and were corrected
before the runs above:

- A packet CRC count of zero in the errors run also held on lanes 4 to 6. A
  targeted lost codeword reaches the ack and count fields of the next block
  through the self-synchronous descrambler, so that packet rightly fails its
  CRC. The check now covers lanes 0, 1 and 7, whose codewords are only
  corrected or lost at random, which garbles only bit 1 of the next block, a
  reserved header bit.
- The restart probe first counted lane 6's packets after its restart, which
  failed the link reset run from the sign-off's start values. It now counts
  them when lane 6 leaves READY.
