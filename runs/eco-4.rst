I/O ECO revision of the top, fifth attempt (eco-4)
==================================================

Release 1.0 left the ECO revision at -56.0 ps of setup at SS on 64 transport
input ends (``runs/release-1.rst``). Its worst path, read in full, spends
112 ps in buffers between the moved ``tp_in2_ready`` pin and the ingress
channel's logic (a 19 ps delay buffer from the base's hold repair, two ECO
repeaters and the port buffer) and 182 ps in seven levels of that logic. The
egress data clock gates' enables take ``tp_eg{2,3}_valid`` through two AND
gates and a load buffer. Sizes and swaps had done what they could on these
paths, so this attempt changes their structure, in a new step of the ECO
script, ``eco/logic.tcl`` (``eco_4_logic``, after the sizes and swaps and
before fill):

1. Buffers come out of the late input paths: delay buffers that the base's
   hold repair put there when the pins had no long wire before them, and a
   buffer right behind another buffer that drives it alone. Each stays out
   only while every hold path through its net keeps 6 ps. The joined nets are
   routed and extracted before the second round.
2. The late input is taken last (a Shannon expansion). For each register
   input or clock gate enable that the input reaches through two gates or
   more, the logic in between is copied with the input at 0 and at 1, each
   copy reduced by constant propagation from the cells' Liberty functions,
   and one gate (``AO22``, or an ``AND2`` or ``OR2`` where a copy is
   constant) selects between the copies with the input itself. The
   register's next state is the same function of the same registers and
   inputs, so no flop is added and no cycle of latency; the logic that
   nothing reads any more is removed. The input's complement is one inverter
   sized for its loads. Where the copies load another net with two pins or
   more, a buffer takes those loads, so that the net's other paths keep their
   timing.

The late nets are taken in order of their worst end, each whole, and the step
adds at most 180 cells besides those buffers, to keep the ECO inside its
budget of 1,876 added and moved cells.

Sign-off's ``frozen`` check keeps the top's logic. After the rewrite it
named 295 registers whose logic differs: the rewritten registers and those
clocked behind the rewritten clock gates. The step writes these registers
(305 with the ten that the table already listed) to
``build/sas_link_eco/changes/logic_ends.txt``, and ``eco/write_frozen.py``
adds them to the table's exceptions with the reason. The proof of the ECO
netlist against the frozen RTL checks their functions.

Trials
------

Each trial ran the new step on a copy of the fourth attempt's
``eco_3_apply`` database. Flat timing at SS came from the step's database
written as DEF, extracted and timed as ``eco/port_paths.tcl`` loads it;
sign-off's slack came from ``signoff run --only slack`` on that DEF.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 23 23

   * - Trial
     - Cells added
     - Flow, after
     - Flat at SS
     - Sign-off slack at SS
   * - Fourth attempt, kept (start)
     - none
     - -78.4 ps
     - -62.8 ps, 63 ends
     - -56.0 ps, 64 ends
   * - 1: delay buffers out (49), late input last on 25 ends, one bound of
       200 cells
     - 194
     - -51.1 ps
     - -73.2 ps, 107 ends: ``tp_in2_valid`` out, through a flop output that
       the copies loaded; the input's complement, an ``INVx2``, took 80 to
       97 ps for 21 loads
     - -30.8 ps on 57 ends, 0.672 ns in all; outputs -16.7 ps
   * - 2: as 1, with the joined nets routed between the rounds, the
       complement sized for its loads, a buffer before the copies' loads on
       every net that they load with two pins or more; bound 180
     - 232 (53 buffers)
     - -47.2 ps
     - -31.4 ps, 41 ends
     - -30.3 ps on 34 ends, 0.289 ns; outputs met. The ends left were those
       that the bound left out
   * - 3: ends in order of slack over all late nets, buffers only where a net
       gained three loads and has over ten
     - 181 (4 buffers)
     - -65.9 ps
     - -49.9 ps, 36 ends: a flop output of channel 1 that the copies loaded
       (``tp_valid`` to ``u_table.conn_idle``, -49.0 ps)
     - not run
   * - 4: as 3 with buffers on nets that gained two loads and have over eight
     - 229 (19 buffers)
     - -132.8 ps
     - -115.9 ps: a complement placed at its first end drove loads far away
       (260 ps)
     - not run
   * - 5: late nets whole again, buffers also on every flop output that the
       copies load
     - 298 (99 buffers)
     - -45.2 ps
     - not run: over the cell budget
     - not run
   * - 6: as 2, with back-to-back buffers out too and the complement at the
       middle of its loads
     - 229
     - stopped
     - not run: the router left 269 faults after its repair, and the step
       stopped
     - not run
   * - 7, kept: as 6 without moving the complement
     - 229 (54 buffers)
     - -34.0 ps
     - -18.2 ps, 47 ends
     - -18.4 ps on 41 ends, 0.239 ns; hold +3.8 ps

Two further trials were stopped while their detailed routing had not
converged, and a peephole that merges a gate with the one inverter that it
drives found no such pair on these paths and was dropped. Trial 7 adds 717
cells and moves 1,111 against the routed base (``eco/write_frozen.py`` on its
DEF), 1,828 of 1,876.

Kept layout
-----------

``make eco-top`` with the kept step, from the fourth attempt's
``eco_3_apply`` database (the release build's, whose base and lane layouts are
those of release 1.0), gave the same layout as trial 7: its final DEF's
sha256 begins ``1bbaafb637d456c4``. The step's own log::

    buffers: 60 delay and back-to-back buffers removed from late input paths, 0 kept for hold
    after the delay buffers: worst setup -85.9 ps, tns -1575.1 ps, worst hold 4.5 ps
    take last: 53 endpoints on 13 late nets, 229 cells added with 54 buffers before the copies' loads, 85 old gates removed
    after the logic changes: worst setup -34.0 ps, tns -1259.7 ps, worst hold 4.8 ps
    logic: 63039 cells of the top before, 229 added, 145 removed, 5 resized, 5 moved
    take last: 305 registers with rewritten logic listed in .../changes/logic_ends.txt

The flow's figures come from its own session, with both corners loaded; they
read about 20 ps worse than sign-off's on the same layout.

Whole sign-off run
------------------

``make signoff-eco RECORD=1 SIGNOFF_RUN_JOBS=8`` on that layout, in the
release build, beside CI on a clean clone and a second DRC draw; 94 minutes::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 117 s
    PASS  placement    4 of 4 items passed, 121 s
    PASS  structure    7 of 7 items passed, 146 s
    PASS  design       14 of 14 items passed, 195 s
    PASS  grid         7 of 7 items passed, 494 s
    PASS  equiv        6 of 6 items passed, 495 s
    PASS  crossings    9 of 9 items passed, 540 s
    PASS  frozen       8 of 8 items passed, 600 s
    PASS  parasitics   3 of 3 items passed, 871 s
    PASS  electrical   13 of 13 items passed, 872 s
    OPEN  slack        41 of 42 items passed, 877 s
    PASS  corners      11 of 11 items passed, 882 s
    PASS  macros       7 of 7 items passed, 1093 s
    PASS  lvs          7 of 7 items passed, 1478 s
    PASS  rtl          7 of 7 items passed, 2311 s
    PASS  coverage     3 of 3 items passed, 2334 s
    PASS  power        4 of 4 items passed, 2578 s
    PASS  bench        15 of 15 items passed, 2595 s
    PASS  exceptions   3 of 3 items passed, 2612 s
    PASS  constrained  19 of 19 items passed, 2612 s
    PASS  clocks       16 of 16 items passed, 2613 s
    PASS  sdc          21 of 21 items passed, 2615 s
    PASS  routing      6 of 6 items passed, 2833 s
    PASS  gatesim      22 of 22 items passed, 2847 s
    PASS  ir           2 of 2 items passed, 3038 s
    PASS  mutants      2 of 2 items passed, 4262 s
    PASS  drc          3 of 3 items passed, 5616 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sas_link-eco (not signed off): 30 passed; open: slack; not applicable: antenna, faults, record

The one item open is ``setup/func/SS``: -18.4 ps from ``tp_eg0_conn[3]`` to
``u_port_map.g_eg_channel[0].u_channel.entry0[3]``, and 41 of 20,376
endpoints miss, by 0.239 ns in all, as ``signoff/pending`` lists. ``frozen``
passed with the 305 rewritten registers among its exceptions, and ``equiv``
proved the netlist against the synthesized one. ``runs/signoff.csv`` holds
this run's figures.

The worst setup path, from the run's ``timing/func/SS/setup.rpt`` (clock tree
lines left out)::

    Startpoint: tp_eg0_conn[3] (input port clocked by core_clk)
    Endpoint: u_port_map.g_eg_channel[0].u_channel.entry0[3]$_DFFE_PP_
       ...
                        0.0343    0.0036    0.3796 ^ u_port_map.g_eg_channel[3].u_channel.entry0[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
                                  0.3700    0.7496 v input external delay
         1    5.0390    0.0271    0.0111    0.7607 v tp_eg0_conn[3] (in)
         1    9.2793    0.0201    0.0243    0.7850 v load_slew13753/Y (BUFx6f_ASAP7_75t_SL)
         1   16.3783    0.0191    0.0261    0.8111 v input388/Y (BUFx12f_ASAP7_75t_SL)
         1   23.9218    0.0245    0.0374    0.8486 v rebuffer8502/Y (BUFx12f_ASAP7_75t_SL)
         1   25.0098    0.0253    0.0479    0.8964 v load_slew14240/Y (BUFx12f_ASAP7_75t_SL)
         3   11.0937    0.0184    0.0490    0.9454 v load_slew14301/Y (BUFx12f_ASAP7_75t_SL)
         1    0.8091    0.0170    0.0397    0.9851 v _56539_/Y (AO32x1_ASAP7_75t_SL)
         1    1.3563    0.0204    0.0301    1.0152 v _56540_/Y (AO32x1_ASAP7_75t_SL)
                        0.0204    0.0003    1.0155 v u_port_map.g_eg_channel[0].u_channel.entry0[3]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_SL)
                                            1.0155   data arrival time
       ...
                        0.0301    0.0007    1.0320 ^ u_port_map.g_eg_channel[0].u_channel.entry0[3]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_SL)
                                 -0.0210    1.0110   clock uncertainty
                                 -0.0140    0.9971   library setup time
                                           -0.0184   slack (VIOLATED)

Channel 0 is not moved: its pins lie about 300 um west of its egress
registers in the base's floorplan. The step took one of the two back-to-back
buffers out of this path (``input388`` took the other's ``BUFx12f``), and
five buffers and 185 ps of wire remain before two ``AO32`` levels (70 ps);
the step's bound of 180 cells was spent on the late nets with worse ends
before this one's turn came.

Own checks
----------

In the release build, on the same layout (``make -k sdc-eco pin-move-eco
flat-timing-eco slvt-eco scan-eco xcheck-eco equiv-eco``, then
``make budget-eco`` on the whole run's report):

- ``sdc-eco``: PASS, 652 transport ports at 370 ps max and 0 ps min.
- ``pin-move-eco``: pin order and pin move checks passed.
- ``flat-timing-eco``: FAIL at SS, -27.1 ps, which ``signoff/pending`` lists.
  Of 90 ends below zero, 44 are transport input ends (-0.27 ns in all, worst
  -17.8 ps from ``tp_eg2_eof``) and 46 are transport outputs (worst -27.1 ps,
  ``tp_eg2_credit[14]``), which sign-off's slack check passes (+26.8 ps on
  ``tp_eg2_credit[14]``): flat timing counts the port budgets from
  ``g_in_channel[0].u_channel.entry1[24]``, the top's register nearest the
  mean clock arrival by its own reckoning, where sign-off counts them from
  ``g_eg_channel[3].u_channel.entry0[3]``; the worst output path shares only
  4.3 ps of common clock path credit with the former. FF passes: hold
  +4.8 ps, and the skew across a lane edge is 109.9 ps of 120.
- ``slvt-eco``: PASS, 13,314 of 63,115 cells SLVT (21.1%).
- ``scan-eco``: PASS, 9,632 flops on 18 chains, each shifted through.
- ``xcheck-eco``: PASS, 41 checks of the outputs after reset.
- ``equiv-eco``: EQUIVALENT, the ECO netlist against the frozen RTL.
- ``budget-eco``: PASS, 1,828 cells added or moved (717 added, 1,111 moved)
  of 1,876; sign-off also counts 145 removed and 2,535 resized cells.

Figures of the run: setup -18.4 ps at SS, hold +3.8 ps at FF, static drop
1.367% (VDD) and 1.335% (VSS), 393.68 mW at the workload (typical, lanes
included), 758,804 um of wire, 8,835.2 um2 of the top's own cells, DRC
clean on the 212 windows that the run drew.

Second DRC draw and hand-off
----------------------------

``signoff run signoff/sas_link_eco.toml --only drc --seed 2`` on the same
layout (110 min, beside the whole run): PASS, clean. ``scripts/drc_windows.py``
places its 212 windows beside the whole run's: 75 new, 287 of the 1,058
windows read between the two (27.1%), all clean. The other 771 windows have
not been through the deck.

``make handoff-eco`` rebuilt the ECO revision's hand-off folder from this
layout and run (22 min): 130 files with ``manifest.sha256``; the lanes merge
into the GDS, the standalone SDCs match the mode SDCs within 0.1 ps (func:
8,604 figures of 1,434 ports; shift: 7,068 of 1,178), and the reports of the
whole run (verdict OPEN) and of the lane's run are copied. The base
revision's folder is release 1.0's.

CI
--

A clean clone of main at ``6e6f657`` (this step, its frozen table and
scripts) ran ``.ci/run`` with an empty HOME and a bare environment: both
streams passed in 95 min 44 s, beside the whole run above and the second DRC
draw. Its ECO stage rebuilt the ECO revision from the base and judged its
slack by sign-off: -18.4 ps on 41 endpoints, the figures of the run above.
