Whole sign-off of the top on the M8 bands (signoff-3)
=====================================================

The top was rebuilt at commit ``b0976b5`` (the M8 bands and the kept clock
trunk of ir-3, and the setup ECO of eco-1) and judged by a whole run with an
empty ``signoff/pending``::

    signoff run signoff/sas_link.toml -j 10 --record --out build/signoff/sas_link

The lane was not rebuilt, so each lane counts with the 46.05 mW of its whole
run in signoff-1. The run took 72 minutes and wrote the top's figures to
``runs/signoff.csv``::

    PASS  slack        42 of 42 items passed, 532 s
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed, 2146 s
    PASS  ir           2 of 2 items passed, 2852 s
    PASS  mutants      2 of 2 items passed, 3500 s
    PASS  drc          3 of 3 items passed, 4292 s
            note: the deck ran on 212 of the die's 1058 windows; --seed draws others
            note: 182829 markers lie in 16 rules that stock blocks break too, and are not judged
    SIGNOFF PASS sas_link: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Top
   * - Setup, worst corner (SS)
     - +9.5 ps
   * - Hold, worst corner (FF)
     - +6.2 ps
   * - Static drop, VDD and VSS
     - 1.37% (9.57 mV, lane 7), 1.34% (9.35 mV, lane 0)
   * - Power at the workload (typical)
     - 390.6 mW, the eight lanes at 46.05 mW each
   * - Coverage, lines and branches
     - 99.7%, 99.7%
   * - Mutants
     - pass; survivor 102 (control) as in ``mutants.rst``
   * - DRC beyond stock, LVS, equivalence, gatesim
     - 0 on 212 windows, pass, pass, pass
   * - Cell area, wire length
     - 8,600.7 um2, 709,880 um

The other checks passed too: lock, placement, size, structure, design, grid,
equivalence, parasitics, electrical, crossings, corners, rtl, macros, bench,
coverage, exceptions, clocks, constrained, sdc, routing, gatesim, levels and
goals.

With the lane's SIGNOFF PASS of signoff-1, both levels are signed off by the
command. DRC reads a sample of the die's windows. A second draw on the same
layout, ``signoff run signoff/sas_link.toml --only drc --seed 2 -j 6``, also
passed (3 of 3 items, 212 other windows drawn, 78 minutes)::

    PASS  drc          3 of 3 items passed, 4702 s
            note: the deck ran on 212 of the die's 1058 windows; --seed draws others
            note: 188915 markers lie in 16 rules that stock blocks break too, and are not judged

Two draws of 212 windows each, which may overlap, are clean; the other
windows of the 1058 have not been run.

The project's own checks on this layout, each run from the Makefile: the
floorplan and legality checks, pin order, SLVT share (16.9%), flat timing
(SS setup +6.4 ps, FF hold +6.3 ps, core-clock spread 86.5 ps, worst skew on
a path across a lane's edge 110.3 ps), equivalence of the routed netlist to
the RTL (EQUIVALENT), scan shift (21 checks) and four-state (41 checks). All
passed.
