Rebuild, the ECO revision's whole run and its port cells (mends-3)
==================================================================

The ECO revision's second whole run on the layouts of "Scan input margin,
ECO complement inverters and two bench tests" was cut off with its machine.
On a new machine the lane, the base top and the ECO revision were rebuilt
from an empty ``build/`` (``make signoff-layouts``, 4 threads, 21 minutes),
and the lane, the ECO revision and the base top were judged whole again
with ``--record``.
The ECO step wrote the frozen table byte for byte as committed, and no
run changed a figure in ``runs/signoff.csv``, so the rebuilt layouts are the
ones judged before.

Whole sign-off runs
-------------------

The lane's run came first (4 jobs, 36 minutes), then the ECO revision's (6
jobs, 57 minutes), beside a CI run of a clean clone and two DRC draws::

    SIGNOFF PASS sas_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  slack        41 of 42 items passed, 866 s
            fail setup/func/SS: -0.04561 ns (at least 0), tp_eg3_valid to u_port_map.g_eg_channel[3].u_channel.u_data1_gate.u_icg/ENA; 63 of 20636 endpoints miss, by 1.126 ns in all
    SIGNOFF OPEN sas_link-eco (not signed off): 30 passed; open: slack; not applicable: antenna, faults, record

Every other check of the ECO revision passed in the same run: ``rebuilt``,
``frozen`` (176 registers with rewritten logic, 1,192 placement changes, 326
moved pins), ``equiv``, ``rtl``, ``bench``, ``coverage`` (lines 99.73%,
branches 99.68%), ``gatesim``, ``mutants`` (30 of 30 and 19 of 20, the
survivor 102), ``drc`` (212 windows, clean), ``lvs``, ``routing``,
``power`` (395.68 mW), ``ir`` and ``levels``. Hold is +5.6 ps at FF.

After the DRC draws below, the base top was judged whole once more (6 jobs,
52 minutes), so that both hand-off folders could be built from runs on this
machine. It gave the figures of its two earlier runs::

    SIGNOFF PASS sas_link: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Hand-off
--------

``make handoff-eco`` and ``make handoff-base`` then built both folders from
these runs, 130 files each. Every standalone SDC agreed with its mode's own
SDC within 0.1 ps at every port and corner: the top's functional SDC on
1,434 ports and its shift SDC on 1,178, in each revision, and the lane's on
252 and 40.

CI
--

A clean clone at ``ae9b8ba`` ran ``.ci/run`` under ``env -i`` with
``HOME=/nonexistent``. Both streams exited 0 in 42 minutes, and its routed
levels read the slack of the whole runs: lane +24.4 ps, base top +5.9 ps,
ECO revision -45.6 ps on 63 endpoints (listed). A second clean clone, at
``8ce0f98`` with the two probes and this record, passed the same way in 35
minutes on an otherwise idle machine, with the same slacks.

Port cells of the moved inputs
------------------------------

A probe of the ECO layout (``eco/port_cells.tcl``, run by ``make
build/sas_link_eco/measure/STEP/port_cells.txt`` for any step's database)
measured, for every port, how far the nearest cell on its net lies from its
pin. After the sizes and swaps every moved
port had its cell under its pin. After the logic step four moved inputs had
none, because the step finds the base's delay buffers by their names
(``hold*``), and these four were hold buffers that had stood in as port
cells and had been sized to ``BUFx12f``:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Input
     - Nearest cell
     - Pin load (SS)
     - Pin slew (SS)
   * - ``tp_in2_ready``
     - repeater, 52.6 um
     - 13.2 fF
     - 52.9 ps
   * - ``tp_eg3_sof``
     - repeater, 54.1 um
     - 18.3 fF
     - 69.8 ps
   * - ``tp_eg3_half``
     - repeater, 52.2 um
     - 17.2 fF
     - 65.9 ps
   * - ``tp_eg3_conn[2]``
     - repeater, 53.4 um
     - 18.2 fF
     - 69.8 ps
   * - ``tp_eg3_valid`` (for comparison)
     - its port buffer
     - 2.9 fF
     - 20.4 ps

The sign-off's ``electrical`` check passes them. On ``tp_in2_ready`` the
missing stage saves time: the pin reaches its first repeater's output at
813.7 ps, where a port buffer under the pin and a repeater reach about
828 ps on ``tp_eg3_valid``'s like path. The layout is left as it is, and the
plan and the integration notes now say so. The base places its own port
buffers up to about 100 um from their pins (``sd_tx_data[288]``), and 23
ports that nothing reads have no cell at all.

A trial SLVT clock gate
-----------------------

The worst ends are the enables of the egress data clock gates of channels 2
and 3. A timing session (``eco/trial_slvt_gates.tcl``, run by ``make
build/sas_link_eco/measure/trial_slvt_gates.log``) on the routed ECO layout, with its extracted
parasitics and the ECO's functional constraints, swapped those four
``ICGx1`` gates to their SLVT twin in place and read the slack again, with
no legalization or routing:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flow timing at SS
     - RVT gates (as built)
     - SLVT gates (trial)
   * - Worst setup
     - -47.9 ps, ``tp_eg3_valid`` to the gate
     - -44.1 ps, ``tp_in2_ready`` to ``tp_data[17]``
   * - ``tp_eg3_valid`` to the gate
     - -47.9 ps
     - -27.3 ps
   * - Total
     - -1,445 ps
     - -1,413 ps
   * - Worst hold
     - +5.9 ps
     - +5.9 ps

The swap gains about 20 ps on the four gates but only 3.8 ps on the worst
path, which moves to ``tp_in2_ready``, and the plan leaves the clock tree's
cells unchanged, so it was not made.

The make include that holds the two probes is a prerequisite of the ECO's
first step, so adding them rebuilt the ECO revision once more after its
whole run and hand-off. The netlist and the frozen table came out byte for
byte the same, and KLayout's comparison found the GDS identical but for the
file dates, so the runs above stand for it.

DRC draws
---------

Each top had one draw of 212 windows, without a seed, in its whole runs.
Seeds 2 and 3 drew two more on each, with ``--only drc`` and an ``--out`` of
their own, all clean. ``scripts/drc_windows.py`` counted the windows that the
draws read between them:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Top
     - No seed
     - Seed 2 adds
     - Seed 3 adds
     - Union
   * - Base
     - 212
     - 73
     - 56
     - 341 of 1,058 (32.2%)
   * - ECO revision
     - 212
     - 78
     - 57
     - 347 of 1,058 (32.8%)

For the base the no-seed draw is the one of the base top's third whole run
above. The remaining 717 and 711 windows are unchecked. Each seeded draw
took 39 to 79 minutes, as the machine's load allowed.

What is open
------------

- The ECO revision's setup at SS, -45.6 ps on 63 endpoints, listed.
- The four moved inputs without a port cell, above.
- No release run was made of these layouts.
