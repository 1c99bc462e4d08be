Release 1.0 (release-1)
=======================

Release 1.0 is commit ``3926db2``. Both revisions were rebuilt from a clean
clone of the repository at that commit, with ``build/`` a link to an empty
folder, and judged there::

    make signoff RECORD=1 SIGNOFF_RUN_JOBS=8
    signoff run signoff/sas_lane.toml --release -j 4 --out build/signoff/release_sas_lane
    signoff run signoff/sas_link.toml --release -j 4 --out build/signoff/release_sas_link
    signoff run signoff/sas_link_eco.toml --release -j 4 --out build/signoff/release_sas_link_eco
    make handoff

``make signoff`` rebuilt the lane, the base top and the ECO revision to GDS
(synthesis, layout, the lane's views, the top's setup ECO and the ECO
script), in 38 minutes, then ran the sign-off command whole on the lane (32
minutes), the base top (101 minutes) and the ECO revision (110 minutes), one
after the other, with ``--record``. To fit the session, its last steps, the
project's own checks, were not left to it: its recipe was held before them
and stopped once the ECO revision's run had ended, and the same targets were
run by hand in the same clone, beside that run, on the same layouts::

    make -k signoff-scripts
    make eco-checks ECO_CHECKS="sdc-eco pin-move-eco flat-timing-eco slvt-eco scan-eco xcheck-eco equiv-eco"
    make eco-checks ECO_CHECKS=budget-eco      # after the ECO revision's run, whose figures it reads

So the run has no ``make signoff: exit`` line; each step's result is below.
The release runs judged the same built layouts, each in its own folder,
beside ``make signoff``: the lane's once the layouts were built, the tops'
once the lane's whole run had ended. The hand-off folders were built last,
from the reports of ``make signoff``'s runs; the base revision's once its
run had ended. The machine ran up to three sign-off runs and other steps at
once on its 15 cores, so the seconds below run long. ``--record`` wrote
``runs/signoff.csv`` again with the figures that it held.

The SHA-256 of the final DEFs that the runs judged begin with
``6becc7728d307dd9`` (lane), ``a9efe3a708d05991`` (base top) and
``aff9fa8eb1235bcc`` (ECO revision).

In short: the lane and the base top are signed off, SIGNOFF PASS in their
whole runs and in their release runs. The ECO revision is not: its whole run
ends SIGNOFF OPEN on the setup miss at SS that ``signoff/pending`` lists,
after four attempts, and its release run fails on it, since the release bars
leave nothing open. Its other checks pass. Both revisions' hand-off folders
were built.

Whole runs of ``make signoff``
------------------------------

Lane, SIGNOFF PASS::

    signoff 1.6d: sas_lane (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 18 s
    PASS  grid         7 of 7 items passed, 26 s
    PASS  macros       7 of 7 items passed, 54 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    6 of 6 items passed, 60 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  parasitics   3 of 3 items passed, 165 s
    PASS  electrical   13 of 13 items passed, 166 s
    PASS  slack        36 of 36 items passed, 174 s
    PASS  corners      11 of 11 items passed, 174 s
    PASS  lvs          7 of 7 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 240 s
    PASS  routing      6 of 6 items passed, 344 s
    PASS  crossings    2 of 2 items passed, 768 s
    PASS  exceptions   3 of 3 items passed, 937 s
    PASS  constrained  19 of 19 items passed, 937 s
    PASS  clocks       10 of 10 items passed, 937 s
    PASS  sdc          20 of 20 items passed, 938 s
    PASS  bench        14 of 14 items passed, 1433 s
    PASS  rtl          7 of 7 items passed, 1672 s
    PASS  coverage     3 of 3 items passed, 1713 s
    PASS  power        3 of 3 items passed, 1751 s
    PASS  drc          3 of 3 items passed, 1787 s
    PASS  gatesim      22 of 22 items passed, 1802 s
    PASS  ir           2 of 2 items passed, 1824 s
    PASS  mutants      2 of 2 items passed, 1942 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS sas_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Base top, SIGNOFF PASS::

    signoff 1.6d: sas_link (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 81 s
    PASS  placement    4 of 4 items passed, 95 s
    PASS  structure    7 of 7 items passed, 103 s
    PASS  design       14 of 14 items passed, 103 s
    PASS  crossings    9 of 9 items passed, 250 s
    PASS  equiv        6 of 6 items passed, 520 s
    PASS  grid         7 of 7 items passed, 543 s
    PASS  bench        15 of 15 items passed, 793 s
    PASS  parasitics   3 of 3 items passed, 854 s
    PASS  electrical   13 of 13 items passed, 855 s
    PASS  slack        42 of 42 items passed, 869 s
    PASS  corners      11 of 11 items passed, 874 s
    PASS  rtl          7 of 7 items passed, 978 s
    PASS  macros       7 of 7 items passed, 1178 s
    PASS  lvs          7 of 7 items passed, 1286 s
    PASS  power        4 of 4 items passed, 2162 s
    PASS  coverage     3 of 3 items passed, 2325 s
    PASS  ir           2 of 2 items passed, 2776 s
    PASS  routing      6 of 6 items passed, 2881 s
    PASS  gatesim      22 of 22 items passed, 3049 s
    PASS  exceptions   3 of 3 items passed, 3772 s
    PASS  clocks       16 of 16 items passed, 3773 s
    PASS  constrained  19 of 19 items passed, 3773 s
    PASS  sdc          21 of 21 items passed, 3777 s
    PASS  mutants      2 of 2 items passed, 4888 s
    PASS  drc          3 of 3 items passed, 6070 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS sas_link: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

ECO revision, SIGNOFF OPEN, on its listed setup miss::

    signoff 1.6d: sas_link-eco (block, asap7)
    PASS  lock         1 of 1 items passed, 1 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 139 s
    PASS  placement    4 of 4 items passed, 165 s
    PASS  structure    7 of 7 items passed, 171 s
    PASS  design       14 of 14 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 417 s
    PASS  crossings    9 of 9 items passed, 635 s
    PASS  frozen       8 of 8 items passed, 782 s
    PASS  grid         7 of 7 items passed, 958 s
    PASS  parasitics   3 of 3 items passed, 1063 s
    PASS  electrical   13 of 13 items passed, 1064 s
    OPEN  slack        41 of 42 items passed, 1074 s
    PASS  corners      11 of 11 items passed, 1086 s
    PASS  bench        15 of 15 items passed, 1237 s
    PASS  macros       7 of 7 items passed, 1351 s
    PASS  rtl          7 of 7 items passed, 1445 s
    PASS  lvs          7 of 7 items passed, 1790 s
    PASS  coverage     3 of 3 items passed, 1865 s
    PASS  exceptions   3 of 3 items passed, 2835 s
    PASS  clocks       16 of 16 items passed, 2836 s
    PASS  constrained  19 of 19 items passed, 2836 s
    PASS  sdc          21 of 21 items passed, 2839 s
    PASS  power        4 of 4 items passed, 2885 s
    PASS  routing      6 of 6 items passed, 3122 s
    PASS  gatesim      22 of 22 items passed, 3127 s
    PASS  ir           2 of 2 items passed, 3471 s
    PASS  mutants      2 of 2 items passed, 4931 s
    PASS  drc          3 of 3 items passed, 6589 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN sas_link-eco (not signed off): 30 passed; open: slack; not applicable: antenna, faults, record

The one item open is ``setup/func/SS``: -56.0 ps from ``tp_in2_ready`` to
``u_port_map.g_in_channel[2].u_channel.tp_sof``, and 64 of 20,376 endpoints
miss, by 0.939 ns in all, as ``signoff/pending`` lists. ``frozen`` found no
change outside the table's exceptions, which allow 1,150 moved cells, 326
moved pins and 6 changes of pin order. ``levels`` took the lane's GDS as
judged by a run of its own. These are the figures of the first whole run of
signoff-6 on the same layout.

The worst setup path of the ECO revision at SS, from the run's
``timing/func/SS/setup.rpt`` (clock tree lines left out)::

    Startpoint: tp_in2_ready (input port clocked by core_clk)
    Endpoint: u_port_map.g_in_channel[2].u_channel.tp_sof$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
       ...
         1    2.7164    0.0202    0.0061    0.7564 ^ tp_in2_ready (in)
         1   14.9889    0.0207    0.0193    0.7758 ^ hold12186/Y (BUFx12f_ASAP7_75t_SL)
         1   13.8771    0.0204    0.0311    0.8069 ^ eco_repeater41646/Y (BUFx12f_ASAP7_75t_SL)
         1   17.6216    0.0233    0.0276    0.8345 ^ eco_repeater41645/Y (BUFx12f_ASAP7_75t_SL)
         2    6.4061    0.0135    0.0348    0.8692 ^ input675/Y (BUFx12f_ASAP7_75t_SL)
         5    4.9105    0.0156    0.0243    0.8935 ^ _40534_/Y (OR2x6_ASAP7_75t_SL)
         3    2.6636    0.0096    0.0073    0.9008 v _40535_/Y (INVx4_ASAP7_75t_SL)
         5    5.6839    0.0193    0.0278    0.9286 v _40536_/Y (OR2x6_ASAP7_75t_SL)
         5    4.0190    0.0285    0.0416    0.9702 v _40537_/Y (AO221x2_ASAP7_75t_SL)
         1    1.3363    0.0222    0.0420    1.0122 v _62761_/Y (AO331x1_ASAP7_75t_SL)
         2    1.1551    0.0129    0.0093    1.0216 ^ _62762_/Y (INVx2_ASAP7_75t_SL)
         1    0.5811    0.0180    0.0299    1.0515 ^ _62763_/Y (AO332x1_ASAP7_75t_SL)
                        0.0180    0.0000    1.0515 ^ u_port_map.g_in_channel[2].u_channel.tp_sof$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_SL)
                                            1.0515   data arrival time
    
                                  0.7090    0.7090   clock core_clk (rise edge)
       ...
                        0.0317    0.0010    1.0346 ^ u_port_map.g_in_channel[2].u_channel.tp_sof$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
                                 -0.0210    1.0136   clock uncertainty
                                  0.0000    1.0136   clock reconvergence pessimism
                                 -0.0181    0.9955   library setup time
                                            0.9955   data required time
    -------------------------------------------------------------------------------------
                                            0.9955   data required time
                                           -1.0515   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.0560   slack (VIOLATED)

The input delay counts from the register that the SDC takes as reference,
whose clock arrives at 380 ps; the capture register's clock arrives at
326 ps, 55 ps earlier, and then loses 21 ps of uncertainty and 18 ps of
setup. The path starts with ``hold12186``, a buffer that the base's hold
repair put at the pin (``BUFx2`` there, sized up by the ECO), 19 ps, then
the ECO's two repeaters and the input buffer, 93 ps together, and seven
levels of the ingress channel's logic, 182 ps. Whether that hold buffer
could go was not tried: it guards the input's hold at 0 ps of input delay.

Figures of the three runs
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Lane
     - Base top
     - ECO revision
   * - Setup, worst corner (SS)
     - +16.4 ps
     - +9.5 ps
     - -56.0 ps (listed)
   * - Hold, worst corner (FF)
     - +7.3 ps
     - +6.2 ps
     - +3.8 ps
   * - Static drop, VDD and VSS
     - 0.269%
     - 1.367% and 1.335%
     - 1.367% and 1.335%
   * - Power at the workload (typical)
     - 46.05 mW
     - 390.55 mW, lanes included
     - 393.67 mW, lanes included
   * - Synthesized and placed cells
     - 18,479 and 21,511
     - 35,962 and 62,543
     - 35,962 and 63,031
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.7%
     - 99.7%, 99.7%
   * - Mutants, all and control
     - 93.3%, 95%
     - 100%, 95%
     - 100%, 95%
   * - DRC beyond stock, LVS
     - 0, pass
     - 0 on 212 of 1,058 windows, pass
     - 0 on 212 of 1,058 windows, pass
   * - Die area
     - 8,479.3 um2
     - 104,893.7 um2
     - 104,893.7 um2

These are the figures of signoff-4 for the lane and the base top, and those
of the first whole run of signoff-6 on the ECO revision; ``runs/signoff.csv``
holds them.

Release runs
------------

Lane, ``--release``, SIGNOFF PASS with 29 checks, ``record`` among them
(17 of 17 figures within 2% of ``runs/signoff.csv``)::

    SIGNOFF PASS sas_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Base top, ``--release``, SIGNOFF PASS with 30 checks, ``record`` among them
(18 of 18)::

    SIGNOFF PASS sas_link: 30 passed; not applicable: frozen, antenna, rebuilt, faults

ECO revision, ``--release``, SIGNOFF FAIL on ``slack`` alone: the listed
setup miss at SS (-56.0 ps, 64 of 20,376 endpoints, 0.939 ns in all) fails
there, since the release bars leave nothing open. The other 31 checks
passed, ``record`` among them (18 of 18), and ``drc`` ended after 11,824 s::

    SIGNOFF FAIL sas_link-eco (not signed off): 31 passed; failed: slack; not applicable: antenna, faults

The project's own checks
------------------------

Every target of ``signoff-scripts`` passed (``rc 0``):

- Floorplan and scan targets (``check-lane``, ``check-top``), legality
  (``legal-lane``, ``legal-top``) and pin order at both levels.
- Equivalence of both routed netlists to the RTL: EQUIVALENT.
- Scan shift: the lane's 2 chains of 2,662 flops, and the top's 18 chains
  (9,632 top flops and the lanes' chains shifted from the top's pins).
- Four-state simulation after reset: every control output known, every
  qualified output qualified.
- SLVT share: 7.6% of the lane's 21,511 cells, 16.9% of the top's 62,543.
- Flat timing: setup +6.4 ps at SS (``tp_in3_conn[2]``), hold +6.3 ps at FF.

The ECO revision's checks (``eco-checks``), all passed but one, which is
listed:

- ``sdc-eco``: 652 ``tp_*`` ports (292 inputs, 360 outputs) at 370 ps max
  and 0 ps min on ``core_clk``, rise and fall, as the timer reads the SDC.
- ``budget-eco``: 1,638 cells added or moved (488 added, 1,150 moved; 2,670
  resized in place and 6,542 nets rerouted are not counted), at most 1,876,
  3% of the base top's 62,543 own cells.
- ``pin-move-eco``: 1,436 of 1,436 pins in the ECO revision's order; the 326
  pins of ``egress2``, ``ingress2``, ``egress3`` and ``ingress3`` moved
  153.024 um west, and 1,112 of 1,112 other pins unchanged.
- ``flat-timing-eco``: OPEN, as listed. Setup -61.3 ps at SS
  (``tp_in2_ready`` to ``g_in_channel[2]`` ``tp_sof``); hold +19.0 ps at SS
  and +4.9 ps at FF; core clock arrival spread 85.4 ps (late) and 80.5 ps
  (early) at SS; worst skew on a path across a lane edge 109.9 ps, against
  120 ps.
- ``slvt-eco``: 13,226 of 63,031 cells SLVT (21.0%, at most 35%).
- ``scan-eco``: 18 chains, every flop in place; ``xcheck-eco``: every
  control output known, every qualified output qualified.
- ``equiv-eco``: the ECO netlist EQUIVALENT to the frozen RTL.

Hand-off
--------

``make handoff`` found the base revision's folder current, since
``make handoff-base`` had built it after the base top's run, and built the
ECO revision's. Each folder holds 130 files (532 MB and 570 MB), listed with
their SHA-256 in ``manifest.sha256``::

    PASS sas_link places 8 sas_lane, whose 224 cells equal those of build/sas_lane/final.gds
    PASS 53 reports of build/signoff/sas_link, verdict PASS
    PASS 53 reports of build/signoff/sas_link_eco, verdict OPEN
    PASS 53 reports of build/signoff/sas_lane, verdict PASS

The standalone SDCs, read alone in a fresh session, matched each mode's own
SDC within 0.1 ps at every corner and port: the lane's 1,518 figures of 252
ports (``func``) and 240 of 39 (``shift``), and for each revision of the top
8,604 figures of 1,434 ports (``func``) and 7,068 of 1,178 (``shift``). The
top's and the ECO revision's views were written one corner a session.

Not run, or only sampled
------------------------

The tops' DRC reads 212 of their 1,058 windows in a run. For the base top,
the draws of the DRC draw record read 345 windows between them, all clean;
the ECO revision has been read only in the 212 windows of its sign-off runs.
The rest of each die has not been run through the deck.
