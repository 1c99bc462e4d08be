First placement of both levels
==============================

We synthesized both levels from the RTL as it stood and placed them with the
floorplan, pin, power grid and scan swap scripts. The lane came out at
18,393 cells with 5,313 registers and 4,116 um2 (SRAMs included), far under
the plan's 34,000. The top came out at 36,029 cells with 9,626 registers,
against 28,000 planned. The lane's outline at 56% is 100.98 x 83.97 um, which
makes the block 456.5 x 229.8 um.

Results
-------

The lane placed at +13.6 ps under the layout constraints. Its worst paths run
through the decoder's Chien search (``u_pcs_rx.u_rs_dec``) with some 35 ps to
spare under the functional constraints.

The top failed by 116.9 ps at 72 ends under the functional constraints, and by
290.6 ps under the layout constraints::

  45  g_lane[*].u_lane/cfg_replay_timeout[*]     to -116.9
  10  u_lane_counters.g_count[*].high[*]          to  -50.4
  12  u_port_map.u_credit.{pending,increment,claimed}
   3  g_lane[*].u_lane/cfg_link_reset

Diagnosis
---------

- ``cfg_replay_timeout`` leaves one register of the configuration crossing and
  reaches all eight lanes, the farthest about 450 um away. It arrived at the
  rear lanes after 427 ps, while the lane, which had been given 200 ps outside
  its edge, spent the rest on a compare behind the pin. The 200 ps budget was
  wrong for ports that one register drives for the whole block.
- With ``scan_en`` free in the layout constraints, its tree to some 15,000
  scan enables was timed against 709 ps, which a static test signal never has
  to meet. That alone set the top's layout WNS.
- The floorplan step's repair ran before any cell was barred and put 2,578 of
  the platform's small cells (``*xp*``) into the lane.

Fixes
-----

- The lane's ``cfg_*`` ports get 400 ps outside the lane (derivation in the
  timing constraints note).
- The layout constraints give ``scan_en`` a multicycle of 14 core periods, the
  10 ns of the shift clock, and keep its hold check.
- The barred cells are set ahead of the floorplan's repair.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top, functional mode
     - Before
     - After (placement-2)
   * - WNS
     - -116.9 ps
     - -12.1 ps
   * - Failing ends
     - 72
     - 1

Not checked: hold, routing, and the lane under the functional constraints for
the first lane run, of which only the layout figure was kept.
