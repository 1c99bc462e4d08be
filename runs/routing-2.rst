Top clock trunk and routing
===========================

The top was routed over the SLVT-clocked lanes, with the lanes' views written
from the routed lane one corner a session.

Clock trunk
-----------

``core_clk`` enters at the middle of the north edge. A root buffer beside the
pin drives two half-trunk buffers, each midway over two lane columns, and
these drive one column buffer in the strip above each column. Each column net
takes the clock pins of its two lanes and the top's own registers and clock
gates nearest to it, and the tree builder puts the leaves below, balancing the
registers against the insertion delay in the lanes' timing view. The lanes'
pins then arrive first, about 150 ps after the port, and the top's registers
about 375 ps, when a lane's own tree takes 165 to 240 ps from its pin.

Two other layouts were tried at the clock tree step:

- Lanes on the half trunks, a level higher, with the trunk kept from the tree
  builder. The half-trunk nets then ran 100 um over the front lanes unbuffered,
  and the tree builder read 317 ps of slew and 216 ps of skew. Dropped.
- The stock tree with no trunk spread from 237 to 627 ps with RVT lanes,
  against 180 to 559 ps with the trunk.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top tree, step
     - Registers (ps)
     - WNS (ps)
     - Hold (ps)
   * - RVT lanes, after the tree
     - about 575
     - -376.4
     - +6.3
   * - same, scan_en bound fixed
     - about 640
     - -78.8
     - +3.7
   * - SLVT lanes, after the tree
     - about 430
     - -69.7
     - +6.4
   * - SLVT lanes, global route
     -
     - -0.9
     - +7.0

The -376 ps was a constraint fault. The layout constraints bound every path
from ``core_clk`` to ``fab_clk`` to one core period, which also took
``scan_en``, timed from the core registers' mean arrival, to the scan enables
of the AHB registers, and outranked its multicycle. The layout constraints now
give those paths the same 14 core periods as the rest of ``scan_en``.

After the tree the worst ends were the lanes' scan ports (``scan_out[14]``,
``scan_in`` of the rear lanes, up to 350 um from the scan pins at the middle of
the edge) and ``u_port_map.u_credit.pending``, whose adder chain of eight
full adders runs 530 ps. Repair at global route closed them.

Routing faults at the rear lanes' pins
--------------------------------------

The first detailed route of the top stopped at 45 faults, all on M5 at
y 95.3 um, the rear lanes' north edge: shorts into the lane's pins and metal
spacing to VDD. The top's own M5 straps ran down the channel to 0.1 um above
the lane, over the lane's pins, which use every other M5 track. Rows and the
top's M5 straps now stop 2 um short of each lane's north and south edge
(``MACRO_PLACE_HALO`` 0.54 x 2.0 um, which the grid's lane halo also takes).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Strap end over a lane edge
     - Router faults
     - Overflow at global route
   * - 0.1 um
     - 45
     - none over the tracks
   * - 2.0 um
     - 0
     - none over the tracks

Repair effort
-------------

With the lanes' M5 straps at 2.7 um and the RTL of the time, the same flow
reached global route 41.6 ps short at 186 ends: ingress buffers
(``u_port_map.g_in_slot[*].u_buffer.head_entry``) and event registers
(``u_lane_counters.event_pulse``) fed from the west lanes, 350 um from the
east end of the strip where the placer put them. Repair at the router's high
effort closed global route, and the whole run's slack check then found
the detailed route 23 ps short (lane 6 ``in_data[32]`` to
``g_in_slot[12].u_buffer.head_entry[32]``, 5 ends). A repair on extracted
parasitics after detailed routing, which routes the changed nets again, now
follows it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top, step
     - WNS (ps)
     - TNS (ps)
     - Failing ends
   * - global route, normal effort
     - -41.6
     - -2294
     - 186
   * - global route, high effort
     - +2.1
     - 0
     - 0
   * - detailed route, sign-off
     - -23.0
     - -51.1
     - 5
   * - repair after detailed route
     - +1.6
     - 0
     - 0

The last row is the router's own figure on its extraction. The event
registers and ingress buffers would sit better beside their lanes than by
the counters and channel logic.

Sign-off
--------

``signoff run signoff/sas_link.toml --only slack,electrical,clocks`` on the
first routed top (routing-2), timed by the lanes' views:

::

    PASS  electrical   13 of 13 items passed, 212 s
    PASS  slack        42 of 42 items passed, 212 s
    PASS  clocks       16 of 16 items passed, 762 s
    figures: period_ns=0.709 setup_slack_ns=0.007628 hold_slack_ns=0.006219

The top's own registers lie within 41.9 ps of each other and its port
registers within 15.3 ps of their mean. Across the hierarchy, the lanes' pins
arrive at 147 to 177 ps and the top's registers at 340 to 430 ps (early and
late, SS, extracted), so with the lane view's 165 to 240 ps the registers of
both levels span about 120 ps with derates and about 60 ps without. That rests
on the lane's view, not on flat timing of both levels, which has not been run.

The top of routing-4 (high effort at global route, repair after detailed
routing, port buffers kept) was run through every check but drc, bench,
coverage, mutants, gatesim and rtl:

::

    PASS  electrical   13 of 13 items passed, 364 s
    PASS  slack        42 of 42 items passed, 365 s
    PASS  clocks       16 of 16 items passed, 1024 s
    FAIL  ir           0 of 2 items passed, 760 s
            fail drop/VDD: 5.1073 % (at most 1.5), 35.8 mV at g_lane[2].u_lane (283.452, 147.562)
            fail drop/VSS: 4.902 % (at most 1.5), 34.3 mV at g_lane[7].u_lane (394.284, 53.32)
    figures: power_mw=390.23 setup_slack_ns=0.006046 hold_slack_ns=0.007525

Routing, LVS, equivalence, crossings, grid, macros, power, sdc, constrained
and exceptions passed; structure failed on 23 AHB inputs that the registers
never read. The drop lies inside the lanes. A lane's M5 straps meet the top's
M8 straps only every 20 um, so a lane's current runs along 0.12 um M5 for up
to 10 um, where the lane's own run fed every strap over its length. The top
was also fed over all its M9 pins, not at the 40 um points of the plan.
Denser M8 straps over the lanes, or wider lane straps, come next.
