Flat timing across the lanes
============================

Sign-off times each level alone, the top against the lane's timing views.
``make flat-timing`` times the whole block flat, so that paths across a
lane's edge and the clock tree of both levels are seen together. Run flat-1
measured the layouts rebuilt from 9b58ee7 (``build/sas_lane/final.def`` and
``build/sas_link/final.def`` of that rebuild).

How it runs
-----------

Each corner is a session of its own (``scripts/flat_timing.tcl``):

- Both final netlists are linked as one design. Every ``g_lane[N].u_lane``
  takes the lane's SPEF of that corner from its views
  (``read_spef -path``), and the top takes its own SPEF.
- The top's SPEF is extracted from its DEF with the lane abstract
  (``scripts/extract_spef.tcl``), with the platform's extraction rules and
  its RC settings for the vias. It equals the flow's own extraction of the
  top in capacitance and in total resistance.
- The cells are timed on the slow or fast Liberty of every Vt in use, and the
  SRAM on its typical view with the lane's 10% derate.
- The top's functional constraints, with 5% OCV, propagated clocks and the
  port budgets against the mean arrival of all registers of the block.

The check fails on negative setup or hold slack, on a ``core_clk`` skew over
120 ps, and on any input it can't use: a missing file, a cell in no Liberty
file, or more than four drivers with loads that lack parasitics (in part or
in whole). It exits with 1 on a miss and with 2 on a fault of the input.

Skew is taken two ways:

- Spread: the latest less the earliest arrival of ``core_clk`` over every
  register and SRAM clock pin of the block, within one derate (early or late).
  Clock gates are no sinks.
- Across a lane's edge: for the worst path from a sink to each endpoint
  through a lane pin, setup and hold, the capture clock's latency less the
  launch clock's, as the check uses them (derated, common path credited, no
  uncertainty). Paths from ports and to clock gate enables are left out.

Results
-------

.. list-table:: Slack (ps)
   :header-rows: 1
   :widths: 30 15 15 40

   * - Path
     - SS
     - FF
     - Worst at SS
   * - Worst setup
     - +2.7
     - +179.1
     - lane 5 ``u_link_ctrl.ctrl_header[16]`` to ``scan_out[11]``
   * - Worst hold
     - +19.3
     - +6.7
     - inside lane 6 (at FF inside lane 5)
   * - Into a lane, setup
     - +30.4
     - +200.0
     - ``sd_tx_strobe[6]`` to lane 6 ``u_pcs_tx.slot_busy[1]``
   * - Into a lane, hold
     - +74.1
     - +19.6
     - ``sd_rx_data[0]`` to lane 0 ``u_pcs_rx.rx_word[0]``
   * - Out of a lane, setup
     - +2.7
     - +179.1
     - as the worst setup
   * - Out of a lane, hold
     - +118.2
     - +43.8
     - lane 3 ``st_cw_corrected`` to ``u_lane_counters.event_pulse[18]``

.. list-table:: core_clk latency over 51,991 sinks (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Sinks
     - SS early
     - SS late
     - FF early
     - FF late
   * - All
     - 270.5 to 315.3
     - 311.4 to 361.1
     - 173.5 to 207.8
     - 199.9 to 237.5
   * - Top's own (9,367)
     - 270.5 to 308.8
     - 311.4 to 357.2
     - 175.5 to 197.4
     - 201.6 to 226.4
   * - Lanes (42,624)
     - 272.0 to 315.3
     - 315.2 to 361.1
     - 173.5 to 207.8
     - 199.9 to 237.5
   * - Spread of all
     - 44.8
     - 49.7
     - 34.4
     - 37.6

.. list-table:: Skew of paths across a lane's edge, largest in size (ps, limit 120)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Way
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - Into a lane (5,592 paths)
     - -58.2
     - +53.2
     - -36.1
     - +37.1
   * - Out of a lane (3,424 paths)
     - -60.0
     - +71.0
     - -42.1
     - +42.8

Both corners pass. The latest sinks are the lanes' SRAM read clocks. Each
check takes one clock late and the other early, so the skew of a path is
negative for setup and positive for hold. At SS the derates alone put about
43 ps between a sink's early and late arrival, of which the common trunk
gives back 5 to 15 ps, and the registers of the worst pairs lie 22 to 33 ps
apart (``u_core_reset_tree.copy[1]`` 29.5 ps after lane 1's
``good_count[0]``, for one).

The top was routed on the lane's views, and the view-based estimate held:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Skew across the hierarchy at SS
     - From the views (routing-2)
     - Flat (flat-1)
   * - Registers of both levels, without derates
     - about 60
     - 49.7 (late)
   * - Registers of both levels, with derates
     - about 120
     - 71.0 (worst path)

Hold inside a lane is the same flat as alone (+19.3 ps at SS, +6.7 ps at FF,
on the same paths). The worst setup path goes out of lane 5 through a top
port buffer to ``scan_out[11]``, which the functional constraints bound at
285 ps.

Each corner takes about 30 s on four threads and 1.6 GB, and the top's
extraction 8 s. With OpenSTA's ``sta`` the same script took 12 minutes at SS,
and it leaves 2,024 drivers on the lanes' edges partly annotated, since it
doesn't join a lane's SPEF to the top's at the lane pins. The check stops
there, so ``make flat-timing`` runs it in the router's timer, which joins
them. With the limit lifted for a comparison, ``sta`` gave the same worst
hold (+19.3 ps, inside a lane) and clock figures within 3 ps of these (late
spread 49.0 ps, skew -58.9 and +72.8 ps out of a lane). Its slack on paths
across the lanes' edges differed by up to 13 ps, and its worst setup path was
another (+10.0 ps), since the nets at the edges kept only part of their wire.

Seen to fail
------------

Each bad input was given to the SS run alone.

.. list-table::
   :header-rows: 1
   :widths: 45 45 10

   * - Input
     - Result
     - Exit
   * - ``core_clk`` at 650 ps
     - setup slack -56.3 ps
     - 1
   * - Lane 2's clock root buffer given 120 ps (``set_assigned_delay``)
     - spread 139.0 ps early and 153.1 ps late, skew +147.4 ps into and
       -153.7 ps out of a lane, setup slack -73.7 ps
     - 1
   * - Lane SPEF under a wrong name
     - cannot read it
     - 2
   * - Every 500th net left out of the top's SPEF (126 nets)
     - 122 drivers with loads lack parasitics
     - 2
   * - One cell of the top renamed to a cell in no Liberty file
     - one cell in no Liberty file
     - 2

Not checked
-----------

- Shift mode and the typical corner were not timed flat.
- The top's wires over the lanes were extracted against the lane abstract,
  so their coupling to the lanes' own metal is missing.
- The kit has one set of extraction rules, so both corners read the same
  parasitics.
- Flat, the port budgets count from the mean arrival of all the block's
  registers, the lanes' included. Sign-off of the top alone counts the top's
  registers only.
- The skew across a lane's edge is taken on the worst path to each endpoint,
  not on every pair of registers. The spread bounds every pair within one
  derate.
- 3,464 drivers have no parasitics. None has a load (unused carry outputs of
  the adders, and inverters that repair left unconnected).
- Timing through the SRAMs rests on their typical view, so the figures are
  estimates.
