Credit channel after a change, and the base laid out for the ECO's budgets (mends-4)
===================================================================================

Two faults were open on the layouts of ``ad4855b``. After a channel change the
credits of frames delivered on the new channel came back on the old one,
because the credit return kept its own copy of each connection's channel and
let it follow the table only while nothing of the connection was busy. And the
ECO revision missed setup at SS by 45.6 ps on 63 endpoints, against 18.4 ps
before the three mends of "Three RTL mends, both revisions laid out again".

Credit channel
--------------

The new bench test ``credit_channel`` moves connections 15 and 14 twice each
while the transport keeps sending them on the new channel, and checks the
channel of every credit from the ports alone. On ``ad4855b`` it fails at seed
1::

    ERROR cycle 9630: credit for connection 15 came on channel 3 after its move to
    channel 1, and every frame started before the move has its credits back (16 owed
    on channel 1)

A change is now applied only in the first of three cycles in which every
egress port is held not ready, set up a cycle ahead from the connection
table's own registers, so no frame can start across the change, and the
credit return pulses on the applied channel. A first try paused the ports for
one cycle; ``credit_channel`` then failed with ``connection 15 delivered frame
0xf000000f, but frame 0xf000000e (49 dwords, sent at cycle 9964) is due
first``, since a frame taken in the next cycle still found the accept table
closed, which follows the new enable two cycles later. With three cycles the
test passes at seeds 1 to 4, and every run of the list at seed 1. The unit
bench of the port map checks that ready is low in the cycle of every change
and the two after it; that check fails on ``ad4855b`` and on the one-cycle
pause.

ECO revision
------------

The whole run on ``ad4855b``'s layouts read::

    fail setup/func/SS: -0.04561 ns (at least 0), tp_eg3_valid to
    u_port_map.g_eg_channel[3].u_channel.u_data1_gate.u_icg/ENA; 63 of 20636 endpoints miss

and on an earlier layout the routed base, timed at 370 ps with no pin moved,
had already missed by up to 79 ps on every channel (run record "I/O ECO
revision of the top"). The causes, and what was done:

- The enables of the egress data clock gates took ``tp_eg{c}_valid`` through
  one gate, and a clock gate sets up 52 ps before a clock that reaches it
  about 137 ps ahead of the registers' mean. The gates now open on the
  registered ready alone (RTL ``3b4494a``).
- The base was laid out for 285 ps, and the ECO can only size, swap and
  buffer. The base's layout constraints now give the transport ports 370 ps
  both ways. With inputs alone at 370 ps, the ECO's outputs missed by up to
  61 ps on channel 0. With both, the base meets 370 ps at its own pins on
  every channel, by +17.0 ps at worst, and sign-off at 285 ps reads
  -2.0 ps on two endpoints of a rear lane's ingress data into the top, a miss of the relayout that flat timing does not see (+11.3 ps); on the layout before the last RTL change it had read +17.9 ps.
- The ECO's layout constraints now give the lanes' scan inputs the base's
  15 ps of margin; the last whole run had read -2.9 ps on ``scan_in[14]``.
- On the new base the sizes step left 114 routing violations at channel 3's
  landing span. The landing strips are now 10 um deep, not 6 um.
- The logic step left ``tp_in2_ready``'s last repeater driving 39 loads over
  channel 2's ingress registers (-51.8 ps flat). It now splits a late net's
  loads into parts of 12 behind buffers, and a last round of sizes and swaps
  follows it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flat at SS, transport ports at 370 ps
     - Before
     - Layouts of ``c27fff8``
   * - Routed base, no pin moved (``eco_0_base``)
     - -78.6 ps, 158 ports (earlier layout, "I/O ECO revision of the top")
     - +17.0 ps, none
   * - ECO layout
     - -45.7 ps (``ad4855b``, flat timing)
     - -7.6 ps, 2 ports (``tp_eg2_credit[10]``, ``[4]``)

The ECO revision's whole run reads, once its slack check ended::

    fail setup/func/SS: -0.001638 ns (at least 0), g_lane[6].u_lane/in_data[15] to
    u_port_map.g_in_slot[12].u_buffer.head_entry[15]$_DFF_P_/D; 2 of 20578 endpoints miss

Every transport port meets its 370 ps budget at sign-off. The two misses are
the base's own (-2.0 ps there), which the ECO keeps. Flat timing, which times
the lanes by their netlists and parasitics, leaves -8.5 ps on
``tp_eg2_credit[10]`` and finds the clock skew across the hierarchy at
131.8 ps (128.3 ps in the base, 113.9 ps on the earlier base), over 120 ps;
its cause in the top's tree is not traced.

Whole runs
----------

Both tops were judged whole with ``--record`` at 4 jobs each, side by side
with a CI run of a clean clone. When this record was written the base top's
run had failed slack only (the base's row was added to the pending list after
the run had started) and passed lock, placement, size, structure, design,
equiv, lvs, grid, crossings, parasitics, electrical, corners and macros. The
ECO revision's run was open on slack only and had passed lock, rebuilt, size,
placement, structure, design, grid, frozen (25 registers with rewritten logic,
971 placement changes, 326 moved pins), lvs, macros, crossings, electrical,
parasitics, corners, rtl, equiv and power. Bench, coverage, mutants, gatesim,
routing, clocks, IR and DRC of both were still running; their results are not
in this record. The project's own checks passed on both tops but flat timing:
equivalence, scan shift through every chain, four-state, floorplan, legality,
pin order, SDC, pin move and SLVT (29.3% base, 31.3% ECO).

Not run: the lane's whole run was made before the last RTL change, on the
same lane layout (SIGNOFF PASS, 28 passed, +24.4 / +8.0 ps); its bench on the
final RTL ran only in CI. No hand-off folders, release run or further DRC
draws were made of these layouts.
