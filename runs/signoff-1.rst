Whole sign-off of both levels (signoff-1)
=========================================

Both levels were rebuilt from the flow at commit ``c5dd04c`` and later
(power grids of ir-1, SRAM pin columns barred on M5, chains ending on reset
flops, the top's repair after routing aimed at 12 ps) and judged by
``make signoff-lane signoff-top RECORD=1``, one level at a time, the lane
first, so that the top takes the lane's power from the lane's own run. The
figures went to ``runs/signoff.csv``.

Lane
----

The lane passes every check::

    PASS  slack        36 of 36 items passed, 376 s
    PASS  ir           2 of 2 items passed, 2705 s
    PASS  drc          3 of 3 items passed, 2890 s
    PASS  gatesim      22 of 22 items passed, 2970 s
    PASS  mutants      2 of 2 items passed, 3151 s
    SIGNOFF PASS sas_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Lane
   * - Setup, worst corner (SS)
     - +16.4 ps, ``u_reasm_buf.high_due`` to ``work_crc[5]``
   * - Hold, worst corner (FF)
     - +7.3 ps
   * - Clock latency, skew, port skew (SS)
     - 175.8 ps, 27.4 ps, 14.0 ps
   * - Static drop, VDD and VSS
     - 0.269% (1.88 mV), 0.240% (1.68 mV)
   * - Power at the workload (typical)
     - 46.1 mW, of which the four SRAMs 40.9 mW
   * - Coverage, lines and branches
     - 100% (971), 100% (421)
   * - Mutants, all and control
     - 28 of 30, 19 of 20
   * - Router faults, DRC beyond stock
     - 0, 0
   * - Cells placed, utilization
     - 21,511, 60.2%

Top
---

The top's run was stopped after 2 hours 10 minutes, with its DRC (94 of 212
windows) and mutation checks still running, so it wrote no figures to
``runs/signoff.csv`` and the top's DRC is not judged. Every other check
finished. All passed but these two, each listed in ``signoff/pending``::

    FAIL  slack        41 of 42 items passed, 2774 s
            fail setup/func/SS: -0.000395 ns (at least 0), g_lane[0].u_lane/in_data[15] to
            u_port_map.g_in_slot[1].u_buffer.head_entry[15]$_DFF_P_/D; 1 of 20376 endpoints miss
    FAIL  ir           1 of 2 items passed, 3401 s
            fail drop/VSS: 1.6324 % (at most 1.5), 11.4 mV at g_lane[4].u_lane (61.878, 53.32)

- Setup at SS misses by 0.4 ps on one lane-to-port-map path. The repair after
  detailed routing was aimed 12 ps above zero, to clear the flat miss below,
  and ended at -0.1 ps by its own extraction. Aimed at 5 ps, the same flow had
  left +2.9 ps here. A scripted ECO on the routed database that swaps the
  path's cells to SLVT of the same footprint is the next step.
- The drop on VSS is 1.63% at the rear lanes' supply node, against 1.21% on
  VDD. That node lies 2.8 um from the nearest VSS strap on M8 and 0.2 um from
  a VDD one, and every lane counts at 46 mW because each SRAM counts at its
  Liberty's 7.6 mW plus the specification's 2.5 mW.
- Flat timing of both levels (``make flat-timing``) misses setup at SS by
  1.9 ps on lane 4's ``sd_tx_data[36]`` to the port ``sd_tx_data[196]``,
  which crosses the front lane through eight repair buffers. Hold at SS and
  FF and the clock's skew across the hierarchy pass: the arrival spread over
  all 51,991 sinks is 85.5 ps at SS, and the worst skew on a path across a
  lane's edge 88.1 ps.

The checks of the top that passed: lock, size, placement, design, structure,
equiv, crossings, lvs, power, grid, macros, electrical, parasitics, corners,
bench, coverage, rtl, routing, exceptions, clocks, constrained, sdc and
gatesim. The top's mutants pass in CI (``--only mutants``): 30 of 30 and 19
of 20.
