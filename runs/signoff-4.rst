One clean sign-off run of the base revision (signoff-4)
=======================================================

The base revision was rebuilt and judged in one run, from a clean clone of the
repository at commit ``de70257`` with an empty ``build/``::

    make signoff RECORD=1 SIGNOFF_RUN_JOBS=8

That rebuilt both levels to GDS (synthesis, layout, the lane's views and the
top's setup ECO), ran the sign-off command whole on the lane and then on the
top with ``--record``, and then every one of the project's own checks of the
routed layouts. It ended ``make signoff: exit 0`` after 129 minutes, on a
machine that ran other layout work beside it. ``signoff/pending`` was empty.

The rebuilt DEFs of both levels are byte for byte those that signoff-1 and
signoff-3 judged, and the run wrote ``runs/signoff.csv`` again with the same
figures. The top's GDS differs only in its time stamps.

Sign-off
--------

Lane, SIGNOFF PASS:

    signoff 1.6d: sas_lane (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 25 s
    PASS  grid         7 of 7 items passed, 33 s
    PASS  macros       7 of 7 items passed, 50 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  structure    6 of 6 items passed, 59 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 143 s
    PASS  parasitics   3 of 3 items passed, 153 s
    PASS  electrical   13 of 13 items passed, 154 s
    PASS  corners      11 of 11 items passed, 156 s
    PASS  slack        36 of 36 items passed, 157 s
    PASS  crossings    2 of 2 items passed, 204 s
    PASS  lvs          7 of 7 items passed, 211 s
    PASS  routing      6 of 6 items passed, 825 s
    PASS  exceptions   3 of 3 items passed, 1267 s
    PASS  constrained  19 of 19 items passed, 1268 s
    PASS  clocks       10 of 10 items passed, 1268 s
    PASS  sdc          20 of 20 items passed, 1269 s
    PASS  rtl          7 of 7 items passed, 1285 s
    PASS  coverage     3 of 3 items passed, 1294 s
    PASS  power        3 of 3 items passed, 1553 s
    PASS  bench        14 of 14 items passed, 1607 s
    PASS  drc          3 of 3 items passed, 1611 s
    PASS  ir           2 of 2 items passed, 1651 s
    PASS  gatesim      22 of 22 items passed, 1654 s
    PASS  mutants      2 of 2 items passed, 1773 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS sas_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, SIGNOFF PASS:

    signoff 1.6d: sas_link (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 58 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  grid         7 of 7 items passed, 582 s
    PASS  parasitics   3 of 3 items passed, 623 s
    PASS  electrical   13 of 13 items passed, 624 s
    PASS  slack        42 of 42 items passed, 635 s
    PASS  corners      11 of 11 items passed, 639 s
    PASS  equiv        6 of 6 items passed, 774 s
    PASS  macros       7 of 7 items passed, 837 s
    PASS  crossings    9 of 9 items passed, 934 s
    PASS  lvs          7 of 7 items passed, 1215 s
    PASS  rtl          7 of 7 items passed, 1376 s
    PASS  coverage     3 of 3 items passed, 1646 s
    PASS  bench        15 of 15 items passed, 1820 s
    PASS  power        4 of 4 items passed, 2115 s
    PASS  exceptions   3 of 3 items passed, 2147 s
    PASS  clocks       16 of 16 items passed, 2148 s
    PASS  constrained  19 of 19 items passed, 2148 s
    PASS  sdc          21 of 21 items passed, 2150 s
    PASS  routing      6 of 6 items passed, 2175 s
    PASS  gatesim      22 of 22 items passed, 2402 s
    PASS  ir           2 of 2 items passed, 2568 s
    PASS  mutants      2 of 2 items passed, 3801 s
    PASS  drc          3 of 3 items passed, 5070 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS sas_link: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels now carry the outline goal (``die_area_um2``), which passed:
8,479.3 um2 for the lane (at most 8,500) and 104,893.7 um2 for the top (at
most 105,000).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Lane
     - Top
   * - Setup, worst corner (SS)
     - +16.4 ps
     - +9.5 ps
   * - Hold, worst corner (FF)
     - +7.3 ps
     - +6.2 ps
   * - Static drop
     - 0.269%
     - 1.367%
   * - Power at the workload (typical)
     - 46.05 mW
     - 390.55 mW, lanes included
   * - Synthesized and placed cells
     - 18,479 and 21,511
     - 35,962 and 62,543
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.7%
   * - Mutants, all and control
     - 93.3%, 95%
     - 100%, 95%
   * - DRC beyond stock, LVS
     - 0, pass
     - 0 on 212 of 1,058 windows, pass
   * - Die area
     - 8,479.3 um2
     - 104,893.7 um2

The placed counts exclude taps, filler and decap; findings-1 gives them by kind.

The project's own checks
------------------------

Every target of ``signoff-scripts`` passed in the same run:

- Floorplan and scan targets (``check-lane``, ``check-top``) and legality
  (``legal-lane``, ``legal-top``).
- Pin order: 253 of 253 lane pins and 1,436 of 1,436 top pins in order.
- Equivalence of both routed netlists to the RTL: EQUIVALENT (9 s and 17 s).
- Scan shift through every chain: the lane's 2 chains of 2,662 flops, and the
  top's 18 chains (9,632 top flops and the lanes' chains shifted from the
  top's pins).
- Four-state simulation after reset: every control output known, every
  qualified output qualified.
- SLVT share: 7.6% of the lane's cells and 16.9% of the top's.
- Flat timing: setup +6.4 ps at SS (``tp_in3_conn[2]``), hold +6.3 ps at FF,
  core clock arrival spread 81.4 ps (early) and 86.5 ps (late) at SS, worst
  skew across a lane edge 110.3 ps, against 120 ps.

Not run, or only sampled
------------------------

The top's DRC reads 212 of its 1,058 windows in a run. The windows that this
and other draws read are in the DRC draw record; the rest of the die has not
been run through the deck.
