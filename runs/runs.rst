Runs
====

Figures are at the SS corner in functional mode, with placement parasitics and
ideal clocks, unless a note says otherwise. Timing through the SRAMs rests on
their typical view with a 10% derate, so every slack here is an estimate. Hold
is not timed before the clock tree. Routed runs give the sign-off's worst
setup slack over the corners and its worst hold slack (FF), and the router's
count of faults. The top is timed by the lanes' views, not flat.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 10 10 8 14 8 12

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - placement-1
     - lane
     - placement
     - +13.6 (flow)
     -
     - not timed
     - 0.10 (placer)
     - not routed
     - 8,479 die
   * - placement-1
     - top
     - placement
     - -116.9
     - 72 ends
     - not timed
     - 0.10 (placer)
     - not routed
     - 104,894 die
   * - placement-2
     - lane
     - placement
     - -65.9
     - -529.9
     - not timed
     - 0.10 (placer)
     - not routed
     - 8,479 die
   * - placement-2
     - top
     - placement
     - -12.1
     - -12.1
     - not timed
     - 0.10 (placer)
     - not routed
     - 104,894 die
   * - placement-3
     - lane
     - placement
     - -67.6
     - -114.1
     - not timed
     - 0.10 (placer)
     - not routed
     - 8,479 die, 3,557 cells
   * - placement-3
     - top
     - placement
     - -47.5
     - -263.8
     - not timed
     - 0.10 (placer)
     - not routed
     - 104,894 die, 7,260 cells
   * - placement-4
     - lane
     - placement
     - -57.8
     - -451.7
     - not timed
     - 0.10 (placer)
     - not routed
     - 8,479 die, 3,540 cells
   * - placement-4
     - top
     - placement
     - -13.2
     - -45.6
     - not timed
     - 0.10 (placer)
     - not routed
     - 104,894 die, 7,281 cells
   * - placement-5
     - top
     - placement
     - -9.4
     - -16.3
     - not timed
     - 0.10 (placer)
     - not routed
     - 104,894 die, 7,303 cells
   * - placement-6
     - lane
     - placement, chains
     - -4.7
     - -17.0
     - not timed
     - 0.10 (placer)
     - not routed
     - 8,479 die, 18,425 cells
   * - placement-6
     - top
     - placement, chains
     - -7.0
     - -25.1
     - not timed
     - 0.10 (placer)
     - not routed
     - 104,894 die, 35,970 cells
   * - routing-1
     - lane
     - GDS, RVT tree
     - +23.6 (sign-off)
     - 0
     - +6.0
     - none beyond the tracks
     - 0
     - 8,479 die
   * - routing-2
     - top
     - GDS
     - +7.6 (sign-off)
     - 0
     - +6.2
     - none beyond the tracks
     - 0
     - 104,894 die
   * - routing-3
     - lane
     - GDS, M5 straps at 2.7 um
     - +23.7 (sign-off)
     - 0
     - +6.5
     - none beyond the tracks
     - 0
     - 8,479 die, 21,100 cells, 59.9%
   * - routing-4
     - top
     - GDS, repaired after routing
     - +6.0 (sign-off)
     - 0
     - +7.5
     - none beyond the tracks
     - 0
     - 104,894 die, 35,962 cells
   * - routing-5
     - lane
     - GDS, chains end on reset flops
     - +21.4 (sign-off)
     - 0
     - +7.2
     - none beyond the tracks
     - 0
     - 8,479 die, 21,345 cells
   * - routing-5
     - top
     - GDS, chains end on reset flops
     - +10.1 (sign-off)
     - 0
     - +1.8
     - none beyond the tracks
     - 0
     - 104,894 die
   * - signoff-1
     - lane
     - GDS, whole sign-off
     - +16.4 (sign-off)
     - 0
     - +7.3
     - none beyond the tracks
     - 0
     - 8,479 die, 21,511 cells, 60.2%
   * - signoff-1
     - top
     - GDS, whole sign-off
     - -0.4 (sign-off)
     - -0.4
     - +8.5
     - none beyond the tracks
     - 0
     - 104,894 die
   * - eco-1
     - top
     - GDS, setup ECO
     - +3.4 (sign-off)
     - 0
     - +8.5
     - none beyond the tracks
     - 0
     - 104,894 die
   * - ir-2
     - top
     - GDS, M8 straps every 3.04 um
     - -27.3 (flow)
     - -67.4 (flow)
     - +6.4 (flow)
     - none beyond the tracks
     - 0
     - 104,894 die
   * - signoff-2
     - top
     - GDS, whole sign-off
     - +3.4 (sign-off)
     - 0
     - +8.5
     - none beyond the tracks
     - 0 (sign-off DRC: 726 markers, 2 rules)
     - 104,894 die
   * - ir-3
     - top
     - GDS, M8 bands, trunk kept
     - +9.6 (flow, after the ECO)
     - 0
     - +6.3 (flow)
     - none beyond the tracks
     - 0
     - 104,894 die
   * - signoff-3
     - top
     - GDS, whole sign-off, PASS
     - +9.5 (sign-off)
     - 0
     - +6.2
     - none beyond the tracks
     - 0
     - 104,894 die, 8,601 of cells
   * - signoff-4
     - lane
     - clean rebuild, whole sign-off, PASS
     - +16.4 (sign-off)
     - 0
     - +7.3
     - none beyond the tracks
     - 0
     - 8,479 die
   * - signoff-4
     - top
     - clean rebuild, whole sign-off, PASS
     - +9.5 (sign-off)
     - 0
     - +6.2
     - none beyond the tracks
     - 0
     - 104,894 die, 8,601 of cells
   * - eco-2, attempt 1
     - ECO top
     - routed repair, not kept
     - -283.5 (flat, ports)
     - -49,533 (ports)
     - +33.7 (ports, SS)
     - not read
     - 0
     - 1,699 cells added
   * - eco-2, attempt 2
     - ECO top
     - long nets on M6 and M7, stopped
     - not timed
     - not timed
     - not timed
     - 6,997 edges
     - 25,606 (router)
     - 104,894 die
   * - eco-2, kept
     - ECO top
     - GDS
     - -97.7 (flat, ports); -81.0 (sign-off)
     - -6,615 (ports)
     - +6.3 (flat, FF)
     - 1,857 edges, routed clean
     - 0
     - 402 added, 1,085 moved
   * - signoff-5
     - ECO top
     - GDS, whole sign-off, OPEN on slack
     - -81.0 (sign-off)
     - -3,655 (117 ends)
     - +6.2
     - routed clean
     - 0
     - 104,894 die, 8,802 of cells
   * - eco-3, kept
     - ECO top
     - GDS
     - -62.8 (flat, ports)
     - -240 (13 ports)
     - +25.3 (ports, SS)
     - routed clean
     - 0
     - 488 added, 1,150 moved
   * - signoff-6
     - ECO top
     - GDS, whole sign-off, FAIL on levels, not kept
     - -56.0 (sign-off)
     - -939 (64 ends)
     - +3.8
     - routed clean
     - 0
     - 104,894 die, 8,827 of cells
   * - release-1
     - lane
     - GDS, whole and release sign-off, PASS
     - +16.4
     - 0
     - +7.3
     - routed clean
     - 0
     - 8,479 die
   * - release-1
     - top
     - GDS, whole and release sign-off, PASS
     - +9.5
     - 0
     - +6.2
     - routed clean
     - 0
     - 104,894 die, 8,601 of cells
   * - release-1
     - ECO top
     - GDS, whole sign-off OPEN on slack, release FAIL
     - -56.0 (sign-off); -61.3 (flat)
     - -939 (64 ends)
     - +3.8
     - routed clean
     - 0
     - 104,894 die, 8,827 of cells
   * - eco-4, kept
     - ECO top
     - GDS, whole sign-off OPEN on slack
     - -18.4 (sign-off); -27.1 (flat)
     - -239 (41 ends)
     - +3.8
     - routed clean
     - 0
     - 717 added, 1,111 moved
   * - mends-1
     - lane
     - GDS, whole sign-off, PASS
     - +24.4
     - 0
     - +8.0
     - routed clean
     - 0
     - 8,479 die
   * - mends-1
     - top
     - GDS, whole sign-off; slack OPEN on one scan input
     - -6.3 (sign-off); +2.7 (flat)
     - -6 (1 end)
     - +5.5
     - routed clean
     - 0
     - 104,894 die, 8,598 of cells
   * - mends-1
     - ECO top
     - GDS, whole sign-off; slack missed at SS and TT
     - -87.8 (sign-off); -94.3 (flat)
     - -5,246 (111 ends)
     - +1.8
     - routed clean
     - 0
     - 715 added, 1,125 moved
   * - mends-2
     - top
     - GDS, whole sign-off, PASS
     - +5.9 (sign-off); +6.5 (flat)
     - 0
     - +8.0
     - routed clean
     - 0
     - 104,894 die
   * - mends-2
     - ECO top
     - GDS, whole sign-off; slack missed at SS
     - -45.6 (sign-off); -45.7 (flat)
     - -1,126 (63 ends)
     - +5.6
     - routed clean
     - 0
     - 693 added, 1,051 moved
   * - mends-3
     - lane
     - GDS rebuilt, whole sign-off, PASS
     - +24.4
     - 0
     - +8.0
     - routed clean
     - 0
     - 8,479 die
   * - mends-3
     - top
     - GDS rebuilt, whole sign-off, PASS
     - +5.9
     - 0
     - +8.0
     - routed clean
     - 0
     - 104,894 die
   * - mends-3
     - ECO top
     - GDS rebuilt, whole sign-off OPEN on slack at SS
     - -45.6 (sign-off)
     - -1,126 (63 ends)
     - +5.6
     - routed clean
     - 0
     - 693 added, 1,051 moved
   * - mends-4
     - lane
     - GDS, whole sign-off, PASS (before the last RTL change)
     - +24.4
     - 0
     - +8.0
     - routed clean
     - 0
     - 8,479 die
   * - mends-4
     - top
     - GDS, whole sign-off, slack missed at SS (run unfinished)
     - -2.0 (sign-off); +11.3 (flat)
     - 0
     - +9.2
     - routed clean
     - 0
     - 104,894 die
   * - mends-4
     - ECO top
     - GDS, whole sign-off, OPEN on slack at SS (run unfinished)
     - -1.6 (sign-off); -8.5 (flat)
     - -2.8 (2 ends)
     - +5.9
     - routed clean
     - 0
     - 745 moved, 226 removed
   * - skew-1
     - lane
     - GDS, whole sign-off, PASS
     - +26.7
     - 0
     - +8.2
     - routed clean
     - 0
     - 8,479 die
   * - skew-1
     - top
     - GDS, whole sign-off, PASS
     - +18.4 (sign-off); +16.8 (flat)
     - 0
     - +5.4
     - routed clean
     - 0
     - 104,894 die
   * - skew-1
     - ECO top
     - GDS, whole sign-off, PASS
     - +5.9 (sign-off); +1.3 (flat)
     - 0
     - +5.7
     - routed clean
     - 0
     - 514 moved, 345 removed

The records:

- ``placement-1.rst``: first placement of both levels, and the budgets it
  changed.
- ``placement-2.rst``: placement with the revised budgets and a synthesis
  margin, and the paths left for the RTL.
- ``placement-3.rst``: the top's placement density, and where both levels
  stand.
- ``placement-6.rst``: both levels from the RTL that registers the replay
  timeout and the event pulses, before and after the scan chains.
- ``routing-1.rst``: the lane's clock tree and routing, the SRAM pins on the
  M5 tracks and the SRAM clocks.
- ``routing-2.rst``: the top's clock trunk, the scan enable's bound and the
  strap ends at the lanes' pins.
- ``routing-5.rst``: both levels with every scan chain ending on a flop that
  reset sets, and the top's repair aiming above zero setup slack.
- ``ir-1.rst``: the static drop of both levels, the straps at the channels'
  row ends, the top's mesh and the bump grid.
- ``signoff-1.rst``: the whole sign-off runs of both levels and the flat
  timing, with what stays open.
- ``mutants.rst``: the mutation runs of both levels and the survivors.
- ``eco-1.rst``: the setup ECO on the routed top, by SLVT swaps from flat
  timing and from the top's own paths.
- ``ir-2.rst``: the cause of the top's VSS drop, and the M8 grid that cured it
  but cost the scan inputs 30 ps of setup, which was not kept.
- ``signoff-2.rst``: the top's first whole run that finished, and the DRC
  of the via stacks over the lanes that it found.
- ``ir-3.rst``: the M8 bands that mend the VSS drop and that DRC, and the
  clock trunk kept as drawn.
- ``signoff-3.rst``: the top's whole run on that grid, SIGNOFF PASS.
- ``signoff-4.rst``: one clean run of ``make signoff`` on the base revision,
  SIGNOFF PASS at both levels and every own check passing.
- ``drc-draws.rst``: the top's DRC windows that each draw read, and their
  union.
- ``eco-2.rst``: the I/O ECO revision of the top, step by step, and the
  attempts that were not kept.
- ``signoff-5.rst``: the ECO revision's whole sign-off run, OPEN on its
  setup misses, and its own checks.
- ``findings-1.rst``: cells as placed, the top's placement against its pins,
  and the thin clock margins of the routed base.
- ``handoff-1.rst``: the base revision's hand-off, its standalone SDCs and
  the checks that guard it.
- ``eco-3.rst``: the fourth attempt at the ECO revision's timing, the three
  causes found on its layout, and the thirteen ports left.
- ``signoff-6.rst``: the ECO revision's first whole sign-off run after that
  attempt, which failed on ``levels`` and is not kept, and a second one cut
  off with its machine.
- ``release-1.rst``: release 1.0, both revisions rebuilt and judged from a
  clean clone, their release runs and hand-off folders.
- ``eco-4.rst``: the fifth attempt at the ECO revision's timing, which takes
  the late transport inputs last in their logic, its trials, and the whole
  sign-off run and own checks of its layout.
- ``mends-1.rst``: three RTL mends with their failing tests, the lane, the
  base top and the ECO revision laid out again from them, the landing strips
  that the ECO needed, and the whole sign-off runs and own checks.
- ``mutants-2.rst``: the two surviving mutants of the top that were real
  gaps in the testbench, the burst on every lane and the test of three
  errors that look like one.
- ``mends-2.rst``: the lane scan inputs' margin in the layout constraints,
  which signs the base top off, the ECO logic step's split complement and
  stronger late-net buffer, and the whole sign-off runs on the new bench.
- ``mends-3.rst``: the same layouts rebuilt on a new machine, the ECO
  revision's whole run that the machine had cut off, a clean-clone CI run,
  further DRC draws, both hand-off folders, the four moved inputs that lost their port cell in the
  logic step, and a trial SLVT clock gate.
- ``mends-4.rst``: credits on the old channel after a channel change, mended
  by applying a change under a three-cycle pause of the egress ports, and the
  ECO revision's setup, brought from -45.6 ps to -1.6 ps by laying the
  base out at the ECO's budgets, opening the egress data clock gates on the
  registered ready, and splitting late nets' loads in the logic step.
- ``skew-1.rst``: the clock skew across the hierarchy traced to the lane's
  SRAM clock buffers, which set the lane view's insertion delay that the
  top's tree follows; the ECO's move step taking out the base's repeaters on
  the moved nets; whole sign-off runs of all three layouts at one commit.

placement-5 repeats the top with a 78 nm cut pitch on the grid's M5 to M8 via
stacks. The grid builder then drops 24 VSS stacks where an M8 strap only
partly covers the end of a lane's strap, at the front lanes' south edge.
