Placement with the revised budgets
==================================

With the lane's configuration ports at 400 ps, the top met its lane pins, but
the lane now fails them. Synthesis was then given a 5% margin on paths between
registers (the layout constraints alone showed no gain from it), and the lane's
outline was frozen at the first placement's 100.98 x 83.97 um.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level, run
     - WNS (ps)
     - TNS (ps)
     - Utilization
   * - lane, placement-2
     - -65.9
     - -529.9
     - 58%
   * - top, placement-2
     - -12.1
     - -12.1
     - 73% with the lanes
   * - lane, placement-3
     - -67.6
     - -114.1
     - 57.9%
   * - top, placement-3
     - -47.5
     - -263.8
     - 72.6% with the lanes

Every path between registers in the lane meets (the worst has 6.7 ps). Both
levels miss the -35 ps target through paths that the RTL sets:

- Lane, ``cfg_replay_timeout[2]`` to ``u_tx_sched.replay_pending[1]``: an input
  buffer and 12 gates of the replay timer's compare, -67.6 ps. The same compare
  feeds ``u_tx_sched.timer[*]``. Since the lane takes all its time on this
  path, the top's view of ``g_lane[4].u_lane/cfg_replay_timeout[2]`` fails by
  -47.5 ps as well. A register on ``cfg_*`` at the lane's edge, or one copy of
  the configuration for each lane in the top, removes both.
- Top, ``g_lane[4].u_lane/st_pkt_crc`` to
  ``u_lane_counters.g_count[26].low[8]``: 172 ps out of the rear lane, 355 ps
  of buffered wire up to the strip, then 7 gates of the counter's increment,
  -23.5 ps. Ten counter bits fail alike. A register on each ``st_*`` pulse
  before the counters removes it.
- Top, ``u_port_map.u_table.slot_leader[23]`` to
  ``u_port_map.u_credit.increment[35]``, -19.0 ps, with three more credit
  registers down to -3.3 ps. Earlier runs showed ``pending[105]`` to
  ``pending[111]`` through a chain of six full adders (15 stages).

Not checked: hold, clock tree, routing and IR drop. The chains are not stitched
yet, so the lane's ``scan_out`` pins have no arcs in its view and the top's
lane chains are untimed.
