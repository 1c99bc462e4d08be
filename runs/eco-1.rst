Setup ECO on the routed top (eco-1)
===================================

The last whole runs left two setup misses at SS on the top, each a few
picoseconds. Sign-off read -0.4 ps on a lane's ingress beat into the port map
(``g_lane[0].u_lane/in_data[15]`` to
``u_port_map.g_in_slot[1].u_buffer.head_entry[15]``). The project's flat timing
read -1.9 ps on a rear lane's SerDes output, lane 4's ``sd_tx_data[36]`` to the
port ``sd_tx_data[196]``, which crosses the front lane through eight small
repair buffers. Two margins of the repair after detailed routing, 5 and 12 ps,
each cleared one of the two and not the other, so a third margin was not
tried.

The fix is a scripted ECO stage on the routed database, between the final
report and the GDS (``flow/sas_link/eco.tcl``, ``scripts/flat_eco.tcl`` and
``scripts/vt_swap.tcl``). An RVT or LVT cell and its SLVT twin share their
outline and pin shapes, so a swap moves nothing and needs no new routing, only
a new GDS.

1. Flat timing at SS, with each lane copy's parasitics under its instance,
   swaps the top's own cells on every setup path that ends below 5 ps, round
   by round. The lanes are hardened and keep their cells.
2. The top's own session (the flow's constraints, both corners, extracted
   parasitics) applies those swaps and then swaps the cells of its own setup
   paths below 8 ps. That session read the sign-off's -0.4 ps path at
   +3.4 ps, hence the wider margin.
3. After each round, a swap that lies on a hold path ending below 6 ps at
   either corner is taken back and barred. Clock-network cells are never
   swapped.

Each run starts from the filled database that the routed one gives, so the
stage repeats exactly.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Before
     - After
     - Swaps
   * - Flat timing, SS, setup (``flat_eco.tcl``)
     - -1.9 ps
     - +6.1 ps
     - 31
   * - Top's own session, setup (``eco.tcl``)
     - -3.0 ps
     - +8.0 ps
     - 35 more
   * - Top's own session, hold
     - +8.6 ps
     - +8.6 ps
     - none taken back
   * - Sign-off ``--only slack``, setup / hold
     - -0.4 / +8.5 ps
     - +3.4 / +8.5 ps
     -
   * - ``make flat-timing``, SS setup / FF hold
     - -1.9 / +7.5 ps
     - +8.0 / +7.5 ps
     -

The 66 swaps are 18 BUFx2, 10 INVx1, 8 OA332x1, 8 HB1xp67, 7 BUFx5, 4 BUFx3,
3 FAx1, 2 BUFx8 and six others. Four of them are buffers that hold repair had
inserted, on flat setup paths; the guard kept them, since no hold path through
them ends below 6 ps at either corner. The top's SLVT share is 18.0% (11,313 of 62,958 cells,
``scripts/slvt_share.py``), against 17.9% before and at most 35%. The swaps
stand in ``build/sas_link/eco/swaps.txt`` after each build. The sign-off
figures are those of ``signoff run signoff/sas_link.toml --only slack`` on the
ECO'd layout. The whole run that followed is in ``signoff-2.rst``.

What the stage does not do: it changes no cell size and adds no buffer, so a
path whose cells are all SLVT already stays as it is. It prints that case, and
flat timing's own check then fails.
