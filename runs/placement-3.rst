Placement density of the top
============================

At a placement density of 0.62 the placer packed the top's own logic into the
east half of the strip (``sas_link.placed.png`` of placement-2), about 300 um
from the west lanes' ports. We tried 0.35, which spread it over the whole strip
and down the channels, and 0.50. Lane views, netlists and seeds were the same in
the three runs.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Top density
     - WNS (ps)
     - TNS (ps)
     - Failing ends
   * - 0.62
     - -47.5
     - -263.8
     - 21
   * - 0.35
     - -39.4
     - -834.9
     - 67
   * - 0.50
     - -13.1
     - -25.9
     - 3

At 0.35 the port map's own paths stretched (``u_port_map.u_credit.claimed``,
``u_port_map.g_in_slot[*].u_buffer.head_entry``), and at 0.62 the counters lay
far from the rear lanes. We keep 0.50.

placement-4 then placed both levels from the RTL of the time, with the lane
outline frozen:

- Lane: -57.8 ps, TNS -451.7 ps. All failing ends are in ``u_tx_sched``
  behind ``cfg_replay_timeout`` (``replay_pending``, ``rewind``, ``timer``),
  as in placement-2. Paths between registers meet.
- Top: -13.2 ps, TNS -45.6 ps at 9 ends: ``u_port_map.u_credit.pending``
  and ``increment``, two ``u_port_map.g_in_slot[*].u_buffer.head_entry`` bits
  and one counter bit.

The placement and scan check passes on both levels (lane 57.7% utilization,
5,274 scan flops; top 2.0:1, 9,626 scan flops and 4 reset synchronizer flops
without a scan twin). The early sign-off run gives SIGNOFF PARTIAL on both,
with lock, placement (taps), constrained, exceptions and sdc passed.
