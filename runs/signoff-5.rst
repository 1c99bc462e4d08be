Whole sign-off of the ECO revision (signoff-5)
==============================================

The ECO revision of the top (eco-2) was judged by a whole run of its own
configuration, ``signoff/sas_link_eco.toml`` (``sas_link-eco``), on the layout
that ``make eco-top`` built from the routed base top, with the two rows of
``signoff/pending`` for its setup misses::

    signoff run signoff/sas_link_eco.toml -j 10 --record --out build/signoff/sas_link_eco

It took 76 minutes, beside a CI run, and ended OPEN: every check passed but
slack, whose two failing items stand in ``signoff/pending``.

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 106 s
    PASS  placement    4 of 4 items passed, 117 s
    PASS  structure    7 of 7 items passed, 134 s
    PASS  design       14 of 14 items passed, 157 s
    PASS  parasitics   3 of 3 items passed, 430 s
    PASS  electrical   13 of 13 items passed, 431 s
    OPEN  slack        40 of 42 items passed, 436 s
    PASS  corners      11 of 11 items passed, 438 s
    PASS  frozen       8 of 8 items passed, 560 s
    PASS  equiv        6 of 6 items passed, 568 s
    PASS  grid         7 of 7 items passed, 703 s
    PASS  bench        15 of 15 items passed, 814 s
    PASS  crossings    9 of 9 items passed, 871 s
    PASS  macros       7 of 7 items passed, 914 s
    PASS  rtl          7 of 7 items passed, 1304 s
    PASS  lvs          7 of 7 items passed, 1414 s
    PASS  coverage     3 of 3 items passed, 1541 s
    PASS  power        4 of 4 items passed, 1958 s
    PASS  clocks       16 of 16 items passed, 2100 s
    PASS  constrained  19 of 19 items passed, 2100 s
    PASS  exceptions   3 of 3 items passed, 2100 s
    PASS  sdc          21 of 21 items passed, 2103 s
    PASS  gatesim      22 of 22 items passed, 2116 s
    PASS  ir           2 of 2 items passed, 2407 s
    PASS  routing      6 of 6 items passed, 2467 s
    PASS  mutants      2 of 2 items passed, 3606 s
    PASS  drc          3 of 3 items passed, 4559 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

    SIGNOFF OPEN sas_link-eco (not signed off): 30 passed; open: slack; not applicable: antenna, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base (signoff-4)
     - ECO revision
   * - Setup at SS
     - +9.5 ps
     - -81.0 ps (117 input ends, -3.66 ns in all); outputs -41.3 ps (30 ends)
   * - Hold at FF
     - +6.2 ps
     - +6.2 ps
   * - Static drop, VDD and VSS
     - 1.37%, 1.34%
     - 1.37%, 1.34%
   * - Power at the workload (typical)
     - 390.6 mW
     - 393.6 mW
   * - Cell area, wire length
     - 8,600.7 um2, 709,880 um
     - 8,802.3 um2, 758,570 um
   * - Frozen figures against the base DEF
     -
     - 402 added, 1,085 moved, 1,836 resized, 0 removed, 5,979 nets rerouted
   * - DRC beyond stock, LVS, equivalence, gatesim, mutants
     - pass (212 windows)
     - pass (212 windows of the ECO layout)

The frozen check kept ports, logic, clock tree, placement, pins, pin order and
outline against the routed base DEF, with the moved pins and cells under
``except``. The levels check, which holds the lane's layout and views to the
lane's own whole run (signoff-4), passed. The slack check timed the transport
ports at the 370 ps of the ECO revision's constraints, which the limits' 285 ps
entry accepts as at least its own.

The project's own checks of the ECO revision (``make eco-checks``):

- ``sdc-eco``: 652 transport ports, 370 ps max and 0 min on ``core_clk``, both
  edges. Passed.
- ``budget-eco``: 1,487 cells added or moved, against 1,876 (3% of the base
  top's 62,543). Passed.
- ``pin-move-eco``: 1,436 pins in the ECO revision's order; the four moved
  groups 153.024 um west each, in their order; 1,112 other pins unchanged.
  Passed.
- ``flat-timing-eco``: setup -97.3 ps at SS (``tp_in2_conn[0]``), hold
  +19.4 ps at SS and +6.3 ps at FF, skew across a lane edge 108.1 ps of
  120 ps. Fails on setup, listed in ``signoff/pending``.
- ``slvt-eco``: 19.8% SLVT. Passed.
- ``scan-eco``: 18 chains, 21 of 21 checks. Passed.
- ``xcheck-eco``: 41 of 41 checks. Passed.
- ``equiv-eco``: the ECO netlist against the frozen RTL, EQUIVALENT (23 s).
  Passed.

The ECO revision is not signed off. Its DRC read 212 of the 1,058 windows of
the ECO layout, the default draw; no other draw was run on it.

Hand-off
--------

``make handoff THREADS=4`` then built both revisions' folders from these
layouts and runs, in about 50 minutes with the top's views written again:
``build/handoff/base/`` and ``build/handoff/eco/``, 130 files each with their
manifest. In the ECO revision's folder the standalone SDCs of the top agree
with its own constraints to 0.1 ps (8,604 figures over 1,434 ports in
functional mode, 7,068 over 1,178 in shift mode), its GDS holds the lane's
own GDS in all eight lanes, and its reports come from this run (verdict OPEN)
and the lane's run of signoff-4.
