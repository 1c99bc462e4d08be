M8 bands and the kept clock trunk (ir-3)
========================================

Two faults of the top's grid were open: the VSS drop at the rear lanes
(1.63%, ir-2) and the DRC of the via stacks over the lanes (M6.W.2 and
V7.M7.EN.1, signoff-2). Both come from the M8 straps, and one change of the
grid mends both. ir-2 showed that moving the M8 straps changes the placement
and lets the tree builder redraw the clock trunk, so the trunk is now kept as
drawn.

Changes
-------

- ``flow/sas_link/pdn.tcl``: each rail's band on M8 is four straps of 0.48 um,
  0.12 um apart (2.28 um in all), in place of one 2 um strap. VDD and VSS bands
  alternate every 3.04 um, 1/31 of the distance between the two lane rows'
  middles, so that both middles lie in the 0.76 um gap between a VDD and a
  VSS band. Straps under 0.5 um wide need only 0.04 um between them. The grid
  builder dropped every other strap of a band at a 0.08 um gap without a
  message, and kept them all from 0.12 um, as a count of the straps after a
  trial run of the grid script showed.
- The stacks from M8 down to the lanes' M5 straps have five rows of cuts on
  every layer (``-max_rows 5``). The M6 piece is then 0.366 um tall
  (``VIA56_5_1_78_78``), under the deck's 0.64 um, and V6 and V7 have as many
  rows (``via6_7_120_480_5_1``, ``via7_8_120_480_5_1``). Each band crossing
  has four such stacks, 20 cuts a layer, where a 2 um strap had 25.
- ``flow/sas_link/cts.tcl``: the nets of the trunk above the column buffers
  (the clock port's net, the root and the two half trunks) are marked
  dont_touch before the tree is built. The tree builder then builds only
  below the column nets.
- ``scripts/check_floorplan.tcl`` fails a lane whose middle row lies over
  1 um from an M8 strap of either rail. It failed the old layout on lanes 4
  to 7 (1.75 um) and passes this one.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - signoff-2 (2 um straps)
     - ir-2 (straps moved)
     - ir-3 (bands, trunk kept)
   * - Setup after the routed repair (flow)
     - -0.1 ps
     - -35.6 ps
     - +12.6 ps
   * - Flat setup at SS before / after the ECO
     - -1.9 / +6.1 ps
     - -35.6 ps / no swap
     - -3.3 / +6.4 ps (8 swaps)
   * - Top's own setup before / after the ECO
     - -3.0 / +8.0 ps
     - -27.3 ps / no swap
     - +1.9 / +9.6 ps (6 swaps)
   * - Sign-off setup (SS) / hold (FF)
     - +3.4 / +8.5 ps
     - not run
     - see signoff-3
   * - Drop, VDD / VSS (sign-off)
     - 1.21% / **1.63%**
     - 1.34% / 1.31%
     - 1.37% (lane 7) / 1.34% (lane 0)
   * - Flat hold at FF, core-clock spread at SS
     - +7.5 ps, 85.5 ps
     - not run
     - +6.3 ps, 86.5 ps
   * - Worst skew on a path across a lane's edge (SS)
     - 88.1 ps
     - not run
     - 110.3 ps
   * - SLVT share of the top's cells
     - 18.0%
     - not run
     - 16.9%

With the trunk kept, the CTS stage's worst setup slack after its repair was
-46.5 ps, where the old grid gave -46.5 ps and the moved straps with the
trunk redrawn -61.5 ps. The worst skew on a path across a lane's edge rose
from 88.1 to 110.3 ps (``g_lane[1]``'s ``in_data[29]`` into the port map's
slot 2), within the 120 ps limit but with less room.

Runs: ``make gds-top`` from this checkout, ``make flat-timing``, and the own
checks (``check-top legal-top pin-order-top slvt-top equiv-top scan-top
xcheck-top``), which all passed. The drop figures are those of the whole run
in ``signoff-3.rst``.
