Placement with the registered replay timeout and event pulses
=============================================================

Both levels were synthesized and placed again from the RTL that registers
``cfg_replay_timeout`` at the lane's edge and the lanes' ``st_*`` pulses
ahead of the counters. Figures are at the SS corner with ideal clocks and
placement parasitics, before and after the scan chains were stitched.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Level, run
     - WNS (ps)
     - TNS (ps)
     - Size
   * - lane, without chains
     - +22.9
     - 0
     - 18,425 cells, 5,322 flops, 58.0%
   * - lane, chains stitched
     - -4.7
     - -17.0
     - 58.0%
   * - top, without chains
     - +11.2
     - 0
     - 35,970 cells, 9,678 flops
   * - top, chains stitched
     - -7.0
     - -25.1
     - 9,632 scan flops

Both levels lie inside the -35 ps target. The long paths of placement-4 are
gone: no failing end is in ``u_tx_sched`` or behind ``st_*``. What is left
after the chains are stitched is the lane's ``u_link_ctrl.init_due`` and the
top's ``u_port_map.u_credit.pending`` adder, which the clock tree step then
repairs.

The chains add about 7.3 mm of wire to the lane (1.4 um a link, on columns
2 um wide; 5 um columns gave 10.6 mm).
