Three RTL mends, both revisions laid out again (mends-1)
========================================================

Three faults of the frozen RTL were found at the block's ports in
simulation: a packet with a bad CRC written over an accepted packet that
waits in a full receive buffer, a channel or width change that splits an
ingress frame across two channels, and a slip of exactly one block that
leaves a lane locked on the wrong pair phase for good. Each got a test of
the top-level testbench first (commit ``e5463ff``), which fails on the frozen
RTL, and then its mend (commits ``9dccf00``, ``19f2b9b`` and ``ad4855b``,
whose messages give the cause). The three tests share the third entry of the
run list, ``test=full_buffer,channel_change,block_slip``, because the
sign-off allows twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Test
     - On the frozen RTL
     - On the mended RTL
   * - ``full_buffer``
     - ``connection 4 frame 0x40000003 dword 10 is 0xf38dacc6, expected
       0x832d0fec (57 errors)``
     - passes
   * - ``channel_change``
     - at cycle 7611, ``connection 13 frame 0x90000015 started on ingress
       channel 3, and its dword 2 came on channel 0 (12 errors)``
     - passes; 26 changes applied with frames arriving, all 6 egress
       frames in the cycle after the last credit
   * - ``block_slip``
     - at cycle 8271, ``lane 2 accepted no packet in the 1332 cycles after
       a slip of one block``, and lane 5 the same
     - passes

The egress half of the channel mend was first written as a beat taken at a
``tp_eg`` port counting as busy in the cycle of a change. That put the
transport inputs in front of the connection table's enables, and the first
top built from it missed setup by 48.9 ps on 70 endpoints: 58 from
``tp_eg0_valid`` into ``conn_channel`` and ``conn_width`` (-39.1 ps), and
the new lane ``in_valid`` term into the same registers (-21.8 ps). The mend
kept instead lets the change stand and sends the credits of such a sof back
on the channel applied until then, from a copy of each number's channel that
follows the table only while the number is idle, and holds the ingress grants
for two cycles after a change. ``channel_change`` tells the two apart: with
the ingress mend alone it fails with ``credit for connection 15 came on
channel 3, which owes it none (1 owed on channel 2)``.

Layout
------

Every layout below was built from an empty ``build/`` on this machine, at 4
threads, and judged by ``signoff run ... --only slack`` (with ``routing`` on
the first), SS setup and FF hold.

.. list-table::
   :header-rows: 1
   :widths: 8 44 24 24

   * - Top
     - Change
     - Base setup, hold
     - ECO move step
   * - 1
     - Egress arrivals counted as busy
     - -48.9 ps on 70 ends, +3.4 ps
     - not run
   * - 2
     - Credit channel and grant hold instead
     - -1.6 ps on 1 end, +6.6 ps
     - not run
   * - 3
     - Repair aims 5 ps above zero (``SETUP_SLACK_MARGIN``)
     - +0.6 ps, +7.9 ps
     - failed: 217 routing violations left
   * - 4
     - Hard placement blockages under the ECO's landing spans
     - placement failed: 12 tap cells under a blockage
     - not run
   * - 5, kept
     - Soft blockages instead
     - -6.3 ps on 1 end, +5.5 ps
     - routed clean

The lane was built once (``make gds-lane views-lane``, 18,492 cells from
synthesis) and met at +24.4 ps setup and +8.0 ps hold.

Top 2's one miss and top 5's are the same scan input, ``scan_in[8]`` to lane
4's ``scan_in[0]``. It runs about 300 um from the middle of the north edge to
the rear lane's pin through six SLVT buffers (170 ps), and its 285 ps budget
counts from a top register near the mean clock arrival, which comes 258 ps
after lane 4's clock pin on top 5 (239 ps on top 3). The same path is known
from the grid change (``ir-2.rst``). Every cell on it is SLVT already, so the
setup ECO of the flow had nothing to swap. Flat timing through the lane's
netlist counts the budget from another register and passes it at +2.7 ps.

The ECO's move step on top 3 left 217 violations that three further router
passes did not lower, all at 207 to 222 um by the north edge: channel 3's
moved pins land there, over the base's dense channel 2 ingress logic, and
its 163 port cells had to spread far. Its global route had overflowed on
2,349 edges. Top 5 keeps a strip 6 um deep under each landing span nearly
free of cells (41 cells in channel 3's strip against about 240 in a strip of
the same size nearby), and the ECO removes the blockages first. Its move
step then routed with no violation, and the ECO script ran through unchanged
(``make eco-top``, 24 minutes).

Whole sign-off runs
-------------------

``make signoff-lane``, ``signoff-top`` and ``signoff-eco`` with
``RECORD=1``, side by side on top 5's layouts, with 4, 5 and 5 jobs.

Lane, SIGNOFF PASS (56 minutes)::

    PASS  slack        36 of 36 items passed, 251 s
    PASS  coverage     3 of 3 items passed, 2302 s
    PASS  bench        15 of 15 items passed, 2376 s
    PASS  drc          3 of 3 items passed, 3008 s
    PASS  gatesim      24 of 24 items passed, 3125 s
    PASS  mutants      2 of 2 items passed, 3328 s
    figures: ... setup_slack_ns=0.024401 hold_slack_ns=0.008033 ...
    SIGNOFF PASS sas_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lane's three surviving mutants are those that ``mutants.rst`` reads as
equivalent or as a choice that the specification leaves free (13, 21, and
the slot order at the ingress port, numbered 95 here).

Base top and ECO revision (130 minutes each). Both runs ended SIGNOFF FAIL on
``levels``, and at the time the ECO revision's setup at TT was not listed::

    sas_link:     27 passed; failed: levels; open: slack
    OPEN  slack   41 of 42 items passed
      fail setup/func/SS: -0.006271 ns, scan_in[8] to g_lane[4].u_lane/scan_in[0]; 1 of 20636 endpoints miss
    FAIL  levels  fail sas_lane: no run of its own has judged this GDS

    sas_link-eco: 29 passed; failed: slack, levels
    FAIL  slack   40 of 42 items passed
      fail setup/func/TT: -0.027356 ns, tp_in2_ready to u_port_map.g_in_channel[2].u_channel.tp_data[2]; 45 endpoints miss
      fail setup/func/SS: -0.08784 ns, the same path; 111 of 20636 endpoints miss, by 5.246 ns in all

``levels`` failed because the testbench was edited in the working tree while
the runs went on, after the lane's run had ended: the lane's run was then no
longer on this RTL and bench, and the top counted no power of the lanes (22.9
mW for the top alone, against about 391 mW with them). The edit was taken
back, every input of the lane's run was again byte-identical to what it had
read, and ``levels``, ``power`` and ``ir`` ran again on each top with
``--only`` and ``--record`` (below). Every other check of both runs passed:
``rtl`` and ``equiv`` (the routed netlists against the mended RTL),
``frozen`` on the ECO revision, ``bench`` (12 runs), ``coverage`` (lines
99.73%, branches 99.68%), ``gatesim``, ``mutants``, ``drc`` (212 windows a
run, clean), ``lvs`` and ``routing``. Hold at FF is +5.5 ps on the base and
+1.8 ps on the ECO revision.

Again on the base top (``--only levels,power,ir --record``)::

    PASS  power        4 of 4 items passed, 853 s
    PASS  ir           2 of 2 items passed, 1344 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: power_mw=391.54

IR drop is 1.368% on VDD and 1.336% on VSS, at most 1.5%.

And on the ECO revision: ``levels``, ``power`` and ``ir`` pass, 394.62 mW,
IR drop 1.368% and 1.336%.

Own checks
----------

``make -k signoff-scripts`` on top 5 passed: floorplan, legality and pin
order of both levels, equivalence of the routed netlists (EQUIVALENT at both
levels), scan shift (2 chains in the lane, 18 at the top, every flop in
place), four-state netlist simulation, SLVT share (lane 6.0%, top 19.3%) and
flat timing (setup +2.7 ps, the scan path above; hold +10.4 ps at SS; skew
across a lane edge 112.2 ps of 120). ``make unit`` passed.

``make eco-checks`` on the ECO revision passed but flat timing, which is
listed: the SDC's 652 transport ports at 370 ps, pin order and the move of
the 326 pins by 153.024 um, SLVT 23.3%, scan shift, four-state and
equivalence (EQUIVALENT). ``budget-eco``, run after the ECO's whole run, counts
1,840 cells added or moved (715 and 1,125) of the 1,847 allowed, 3% of the new
base's 61,578. Flat timing of the ECO revision misses by 94.3 ps at SS and
2.7 ps at FF, both on ``tp_in2_ready`` into channel 2's output registers;
hold is +10.4 ps at SS and +2.8 ps at FF.

What is open
------------

- The base revision misses by 6.3 ps on the scan input path above, which is
  listed. A sizing step on the routed top, or repeaters of fixed size on the
  long scan input nets before the repair, would be the next step; neither
  was tried.
- The ECO revision lost ground: its sign-off reads -87.8 ps at SS on 111
  endpoints and -27.4 ps at TT, from -18.4 ps on 41 endpoints on the frozen
  RTL's layout. The ECO script ran unchanged. On this layout its logic step
  took ``tp_in2_ready`` last into channel 2's 64 output data registers, and
  the input's complement, one ``INVx11`` behind a repeater that already
  drives 49 pins, drives 44 select gates at a 125 ps slew: the worst path
  spends 198 ps in that repeater and inverter. A tree of inverters for the
  complement, within the 7 cells left in the budget or with fewer moved
  cells, is the lead for a sixth attempt; it was not tried.
- Mutants. The base top's and the ECO revision's mutant sets (30 in all
  modules and 20 in control logic) left the same three survivors, within the
  bar. Two are new with this RTL. ``bad_run[3]`` stuck at 1 in lane 4's pair
  phase check would start a new phase search after 24 uncorrectable codewords
  instead of 32; the slip and the burst of ``block_slip`` fall on lanes 2, 5
  and 6, so lane 4's counter is never driven. ``quadratic == 0`` stuck at 1 in
  the Reed-Solomon decoder takes any codeword with a zero determinant as one
  error; only three or more symbol errors that give a zero determinant reach
  it, and the bench's injected errors do not form them. A burst on every lane
  in ``block_slip`` would drive every lane's counter. That change was written,
  but its bench build did not finish within the session, so it is not in the
  bench and its effect on the mutant is not shown. The third, 102, is the
  equivalent one of ``mutants.rst``.
- No hand-off folder and no release run were made of these layouts.

CI
--

A clean clone at ``c19aa30`` ran ``.ci/run`` with an empty ``HOME``, beside
the whole runs of the two tops: both streams exited 0 in 91 minutes. Its
rebuilt layouts gave the same slack as the runs above (lane +24.4 ps, base
top -6.3 ps, ECO revision -87.8 ps at SS), each listed miss OPEN. The
commits after it change records and documents only.
