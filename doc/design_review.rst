Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, and again from a second reading of both. Each row
gives a case that failed on the plan, its severity, what we changed, and the
bench run or flow run that covers it. Bench runs are named by their plusargs
(``test=NAME``) in the top-level testbench. The two-lane bench drives two lane
partitions against each other, with their resets, link resets and line faults
apart.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two channels send at full rate into both slots of one lane; the lane
       takes one beat a cycle, so half the beats are dropped.
     - high
     - A round-robin arbiter for each lane, and ``tp_eg{c}_ready`` as real
       back-pressure from a two-entry input buffer.
     - ``test=arbitration``
   * - R2
     - A 263-dword frame crosses a 64-bit channel with a pad dword, and the far
       end checks the frame CRC over the pad.
     - high
     - ``half`` on the last beat, kept in each packet's count.
     - ``test=lengths`` (every length from 7 to 263)
   * - R3
     - Back-to-back strobes make a registered transmit port send a word twice.
     - high
     - The strobe asks for a word, the lane loads it at the end of the strobe
       cycle, and the SerDes takes it one cycle later.
     - ``test=arbitration`` (bursts of 5 to 80 back-to-back strobes)
   * - R4
     - A strobe in every cycle overruns the decoder, and a frame-data goal of
       19.2 Gb/s cannot be met by the packet format.
     - high
     - Strobes average at most one in two cycles; the goal is the 128b/150b
       payload carried, with frame data reported beside it; two syndrome
       accumulators.
     - ``test=workload`` (``lane_payload_gbps``)
   * - R5
     - After an uncorrectable codeword the receiver cannot find the next packet
       header, and a partial last block has no filler.
     - high
     - Packets start on block boundaries, a data packet fills five blocks, and
       the sync header marks packet starts.
     - ``test=errors``
   * - R6
     - After a reset at one end, sequence numbers and credits no longer agree,
       and a NAK names a slot that holds stale data.
     - high
     - INIT exchange with a ``fresh`` flag, a flush at the other end, and the
       transport's credits restarted with ``tp_eg*_ready``.
     - ``test=core_reset``, ``test=link_reset``
   * - R7
     - A fab reset in mid-frame remaps a connection, so the rest of the frame
       leaves on another channel and credits return on the wrong one.
     - high
     - A per-connection enable, off by default; channel and width change only
       while disabled and idle; open frames finish.
     - ``test=fab_reset``, ``test=remap``
   * - R8
     - A lost last packet, NAK or credit update is never recovered.
     - high
     - A replay timer for each connection, and running ACK and credit totals in
       every header and in a periodic STATUS.
     - ``test=errors``; message model
   * - R9
     - Four SRAMs turned to face north do not fit a lane, and their M4 rails
       run parallel to the lane's M5 straps.
     - medium
     - Upright SRAMs in two mirrored pairs facing 15 um logic channels.
     - Lane floorplan check; sign-off ``macros`` and ``grid``
   * - R10
     - The top's share of the IR-drop limit is below what its mesh drops.
     - medium
     - 1.5% for the top and 0.5% for a lane, with feed points on a 40 um grid.
     - Sign-off ``ir`` at each level
   * - R11
     - SerDes ports wired straight to lane pins fail the port-buffer rule.
     - medium
     - A buffer at every top port.
     - Sign-off ``electrical`` at the top; flat timing of rear lanes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Block lock is lost at one end while neither end resets. On relock both
       ends restart at sequence 0, so a packet whose ACK was lost is delivered
       twice, or dropped if the buffer is discarded, and the credit count
       overruns a receive buffer that still holds packets.
     - high
     - INIT keeps sequence numbers and credit totals after a relock and resends
       from the oldest unacknowledged packet; only an INIT with ``fresh`` set
       (after a reset or link reset) makes the other end flush.
     - ``test=errors`` (lock lost at one end); two-lane bench case 1; message model
   * - S2
     - The ends gain block lock at different times. The first end has sent and
       received an INIT and starts traffic; the second has missed every INIT
       and waits for one that never comes.
     - high
     - INIT carries ``init_seen`` and ``ready``. An INIT with ``ready`` clear is
       always answered, and a lane is ready only after an INIT with
       ``init_seen`` set.
     - ``test=errors``, ``test=link_reset``; two-lane bench case 2; message model
   * - S3
     - An error burst destroys the last credit updates while nothing is
       outstanding; the periodic control packet has stopped and the sender
       waits for ever with free slots at the far end.
     - high
     - A STATUS with both slots' totals goes out at least every 256 cycles while
       the link is ready, whether or not anything is outstanding.
     - ``test=errors`` (credit-bearing STATUS lost); two-lane bench case 3; message model
   * - S4
     - After a core reset the transport sends before the connection table has
       crossed; after a fab reset or a disable it still holds credits and
       starts frames that no rule handles.
     - high
     - ``tp_eg*_ready`` stays low after a core reset until the table has been
       taken; a frame that starts on a disabled connection is taken and
       discarded whole and its credits are returned.
     - ``test=core_reset``, ``test=remap``
   * - S5
     - An AHB write in the first cycle after ``fab_rst_n`` rises is
       acknowledged while the registers are still in reset, and is lost.
     - high
     - The address phase is held and ``ahb_hreadyout`` is low in its data phase
       until the registers leave reset; the write then completes.
     - ``test=fab_reset``
   * - S6
     - The wide-port width is stored but no rule reads it.
     - medium
     - Egress lane choice at ``sof``, pooled credits, whole-frame ingress for a
       group, and order kept only within a member lane are specified and built.
     - ``test=wide``

I/O ECO review
--------------

The ECO section of the plan was reviewed before its script was run, from the
requirements and the plan alone. The reviewer's delays are estimates from the
kit's wire and cell figures, not runs. The runs that cover each row are
recorded in the run records "I/O ECO revision of the top" and "Whole
sign-off of the ECO revision".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Channel 2's paths all grow by 136 to 150 um, which costs 43 to 71 ps
       with ideal repeaters, and its base wires are short, so repeater chains
       give little back: sizes and swaps must find 90 to 140 ps.
     - high
     - The move's cost was measured per channel before any edit, and the
       worst paths broken into clock, cell and wire. The late paths were chains
       of small RVT repeaters about 35 um apart at some 55 ps a stage, and the
       new long nets on the lower layers. The ECO adds repeaters on the long
       nets and sizes and swaps the chains. This left -97.7 ps flat: the
       registers of channels 2 and 3 would have to move toward their pins,
       which is not done and stands as an open miss.
     - eco-2: flat SS per channel after each step
   * - E2
     - The 3% count misses fill, cells that upsizing pushes aside, channel 3
       repeaters, hold cells and diodes.
     - high
     - Fill, decap and tap cells are outside the count in the base and the ECO
       alike, as sign-off's frozen figures count them. Every unchanged cell is
       locked while the ECO's cells are legalized, so only sized and placed
       cells move. 402 repeaters were added and 1,085 cells moved, 1,487 of
       1,876.
     - Sign-off's frozen figures, ``make budget-eco``
   * - E3
     - Routing the moved nets through the full north strip reroutes other
       nets: the unmoved channels lost up to 58 ps with no cell touched.
     - high
     - The moved nets are driven from the new port cells, and the router's
       changes are counted (sign-off's rerouted nets) and timed flat after
       every step; the unmoved channels are repaired with the rest. Channels 0
       and 1 end at -74.4 and -77.3 ps flat, against -77.1 and -72.0 ps for
       the base at 370 ps.
     - eco-2: channels 0 and 1 per step; sign-off's ``nets_rerouted``
   * - E4
     - Channel 3's pins move to the other side of base repeaters that stay
       in place, so its nets run out and back.
     - medium
     - Seen in eco-2 on ``tp_in3_data[5]``, and again on the base of skew-1
       (-16.4 ps flat on ``tp_in3_data[14]``, whose register stands 17 um from
       its new pin). The move step now takes out the run of plain buffers
       between each moved port's cell and its logic before it plans the
       repeaters (246 buffers); hold buffers on inputs stay. Channel 3's
       outputs then read +16.1 ps flat.
     - eco-2: channel 3 per step; skew-1: ECO flat timing and ports
   * - E5
     - Hold at FF is not measured after the moves, and channel 3's inputs
       get shorter.
     - medium
     - The ECO's constraints keep ``-min 0`` on every transport port
       (``make sdc-eco``), every swap is guarded at both corners with 6 ps of
       hold, and flat timing runs at SS and FF.
     - ``make sdc-eco``, ``make flat-timing-eco``
   * - E6
     - Nothing keeps the router off the clock nets next to the edits, and
       ``core_clk`` enters beside channel 3's new pins.
     - medium
     - The clock nets are dont_touch in every repair; channel 3 now ends 3.7 um
       short of ``core_clk``. The router may still move clock wires, so the
       skew across the hierarchy is measured again on the ECO layout: 108.1 ps
       on a path across a lane edge (the base's 110.3 ps).
     - Sign-off's frozen ``clock_tree``, ``make flat-timing-eco`` (120 ps)
   * - E7
     - Cloning the flops behind ``tp_in{c}_ready`` would add flops, clock
       sinks and scan cells.
     - medium
     - No flop is added or cloned: cloning is off in every repair. The fifth
       attempt rewrites the logic after the late inputs (a Shannon expansion
       with the same next state), so the registers whose logic it rewrites
       are listed under the frozen table's exceptions, and the equivalence
       proof checks their functions.
     - Sign-off's frozen ``logic`` and ``clock_tree``, ``make equiv-eco``,
       ``make scan-eco``; eco-4
   * - E8
     - With the base's limits, the ECO would pass at 285 ps.
     - medium
     - The limits ask each SDC delay to be at least 285 ps, and the ECO's SDC
       sets 370 ps, at which sign-off times the slack. A check of the SDC as
       read holds every transport port to 370 ps.
     - ``make sdc-eco``, seen to fail on the base's SDC
   * - E9
     - Swaps may push the SLVT share over 35%.
     - low
     - The base top is at 16.9%, the ECO revision at 21.1% (eco-4).
     - ``make slvt-eco``
   * - E10
     - The plan's counts disagreed with its table.
     - low
     - Corrected from the same run (158 failing ports, hold at least
       +38.6 ps).
     - eco-2, base at 370 ps
   * - E11
     - Channel 3's last pin landed 0.7 um from ``core_clk``, and the order of
       the channels along the edge becomes 0, 2, 1, 3.
     - low
     - The shift is 153.024 um, which leaves 3.7 um to ``core_clk``. The order
       0, 2, 1, 3 follows from a move of about 150 um and is written in the
       ECO revision's pin order file.
     - ``make pin-move-eco``
   * - E12
     - The ECO revision's hand-off views and checks were not listed.
     - low
     - ``make handoff`` builds both revisions' views, and ``make signoff``
       runs the ECO's sign-off and checks.
     - ``make handoff``, ``make signoff``
