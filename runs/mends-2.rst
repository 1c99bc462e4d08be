Scan input margin, ECO complement inverters and two bench tests (mends-2)
=========================================================================

The layouts of the mended RTL ("Three RTL mends, both revisions laid out
again") left the base top 6.3 ps short on one scan input path, the ECO
revision 87.8 ps short at SS and 27.4 ps at TT, and two mutants alive in the
top-level bench. Every layout below was rebuilt from an empty ``build/`` on
this machine, at 4 threads, and the first rebuild gave the same figures as
before: -6.3 ps on the base top, -87.8 ps on 111 endpoints on the ECO
revision.

Base top
--------

The missing path runs from ``scan_in[8]`` at the middle of the north edge to
lane 4's ``scan_in[0]``, about 300 um through six SLVT buffers (158 ps), with
a ``BUFx3`` left by the routed repair in the middle of the chain. Its 285 ps
budget counts from a register clocked 257 ps after lane 4's clock pin. At
FF its hold has 135 ps in hand, and the other lane scan inputs had 0 to
70 ps of setup. The flow's constraints now give the sixteen lane scan inputs
300 ps of input delay in place of 285, so that the repair before and after
routing works on them with that margin; the sign-off's constraints are
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Base top
     - Setup at SS (sign-off)
     - Hold at FF (sign-off)
   * - Before
     - -6.3 ps, ``scan_in[8]`` to lane 4
     - +5.5 ps
   * - Lane scan inputs at 300 ps in layout
     - +5.9 ps
     - +8.0 ps

Flat timing passes as well: setup +6.5 ps, hold +10.4 ps, skew across a lane
edge 107.0 ps of 120. The routed base now holds 62,682 cells of its own,
1,104 more than before, since the repair took a different course from the
placement on, so the ECO's budget of 3% is 1,880 cells.

ECO revision
------------

On the first rebuild, the worst ECO path spent 198 ps in the repeater that
drives the moved ``tp_in2_ready`` (49 loads) and in the one ``INVx11`` that
the logic step made for the input's complement, whose 44 select loads lie
across channel 2's ingress output registers (125 ps slew). The logic step
now cuts the selects in halves across their longer extent until a part has
12 at most, gives each part its own inverter from the input at the part's
middle, and resizes a buffer that drives the input for its new loads (the
port buffer of ``tp_in2_ready``, ``BUFx6f`` with 56 loads, became a
``BUFx16f``). All three ECOs below ran on the new base, each judged by
``signoff run --only slack``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Logic step
     - Setup at SS
     - Endpoints, total
     - TT
   * - Split complement, 180-cell bound
     - -52.6 ps
     - 82, -1.85 ns
     - met
   * - Also the input's buffer resized, 260-cell bound
     - -58.9 ps
     - 64, -0.91 ns
     - met
   * - Also the input's buffer resized, 180-cell bound (kept)
     - -45.6 ps
     - 63, -1.13 ns
     - met

The 260-cell bound took 82 endpoints into the rewrite instead of 50 and
halved the total miss, but ``tp_in0_ready``'s paths into channel 0's count
and conn registers, which the bound still left out, lost 20 ps to the
rerouting around the new cells, so the bound stays at 180. The kept ECO adds
693 cells and moves 1,051, 1,744 of the 1,880 allowed (sign-off's frozen
figures, ``eco/check_budget.py``).

What misses now, by input (sign-off, SS):

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Input
     - Worst end
     - Slack
     - Ends
   * - ``tp_eg3_valid``
     - enable of ``g_eg_channel[3]``'s data clock gates
     - -45.6 ps
     - 2
   * - ``tp_eg2_valid``
     - the same in channel 2
     - -39.4 ps
     - 2
   * - ``tp_in0_ready``
     - ``g_in_channel[0]`` ``tp_conn`` and ``count``
     - -39.1 ps
     - 6
   * - ``tp_in2_ready``
     - ``g_in_channel[2]`` ``tp_data``
     - -36.3 ps
     - 39
   * - ``tp_eg0_conn``, ``sof``, ``eof``, ``half``, ``valid``
     - ``g_eg_channel[0]`` entry registers
     - -36.0 ps
     - 9
   * - ``scan_in[14]``
     - lane 7's ``scan_in[0]``
     - -2.9 ps
     - 1

The clock gates' enables are the worst: the ``ICGx1`` RVT gates set up
52 ps before a clock that reaches them early, and the select gate sits at the
gate, at the end of the input's 150 um of repeated wire. The gates belong to
the clock tree, which the ECO does not edit.

Testbench
---------

The two mutants that the top-level bench had let through now have tests,
recorded in "Two survivors of the top's mutant check": ``block_slip`` bursts
31 uncorrectable codewords on every lane, and the new ``three_errors`` puts
into one codeword of every lane three symbol errors that look like one in S0
to S2. Each fails on its mutant forced into a scratch copy and passes on the
RTL. The last entry of the run list, which holds both, went from 4.1 to
4.7 s in Verilator.

Whole sign-off runs
-------------------

``make signoff-lane``, ``signoff-top`` and ``signoff-eco`` with
``RECORD=1``, side by side, with 4, 5 and 5 jobs, on the layouts above and
this bench.

Lane, SIGNOFF PASS (45 minutes)::

    PASS  bench        15 of 15 items passed, 2100 s
    PASS  mutants      2 of 2 items passed, 2692 s
    figures: ... setup_slack_ns=0.024401 hold_slack_ns=0.008033 ...
    SIGNOFF PASS sas_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its coverage is 100% of lines and branches, its mutant checks catch 28 of
30 and 19 of 20 (survivors 13, 21 and 95, as before), and IR drop is 0.234%
on VDD and 0.240% on VSS.

Base top and ECO revision (83 minutes each)::

    sas_link:     28 passed; failed: levels
    sas_link-eco: 28 passed; failed: rebuilt, levels; open: slack
    OPEN  slack   41 of 42 items passed
      fail setup/func/SS: -0.04561 ns, tp_eg3_valid to u_port_map.g_eg_channel[3].u_channel.u_data1_gate.u_icg/ENA; 63 of 20636 endpoints miss, by 1.126 ns in all
    FAIL  levels  fail sas_lane: no run of its own has judged this GDS
    ERROR rebuilt error run: rebuilt.built: there is no file build/sas_link_eco/frozen.toml

``levels`` found no lane run that had judged this GDS. The lane's run had
started at the same moment and emptied its folder, and the tops' ``power``,
done before the lane's run ended, counted no lane (24.1 and 27.0 mW). ``rebuilt`` wanted the
frozen table that ``make eco-frozen`` builds, and this build folder had only
the committed copy, which ``make build/sas_link_eco/frozen.toml`` then
rebuilt byte for byte. After the lane's run had passed, ``levels``,
``power`` and ``ir`` (and ``rebuilt`` on the ECO revision) ran again on each
top with ``--only`` and ``--record``, each with its own ``--out``:

    sas_link:     PASS  levels (sas_lane build/signoff/sas_lane/report.json says PASS)
                  PASS  power 392.75 mW, ir 1.368% (VDD), 1.336% (VSS)
    sas_link-eco: PASS  rebuilt, levels
                  PASS  power 395.68 mW, ir 1.368% (VDD), 1.336% (VSS)

After the lane's run had passed, both tops were run whole once more, side
by side with 7 and 6 jobs, so that every check judged the same layouts in
one run. The base top passed in 48 minutes, with setup +5.9 ps, hold
+8.0 ps and 392.75 mW, the figures that ``runs/signoff.csv`` holds::

    SIGNOFF PASS sas_link: 29 passed

The ECO revision's second run was cut off with its machine before it
ended, and its report was lost with the build folder. It was run whole
again on the same layout, rebuilt on a new machine, in "Rebuild, the ECO
revision's whole run and its port cells": SIGNOFF OPEN on slack alone.

Every other check of both runs passed: ``rtl`` and ``equiv``, ``frozen`` on
the ECO revision, ``bench`` (12 runs), ``coverage`` (lines 99.73%, branches
99.68%), ``gatesim``, ``mutants`` (30 of 30 and 19 of 20 on each top, the
one survivor 102, read as equivalent before), ``drc`` (212 windows a run,
clean), ``lvs`` and ``routing``. Hold at FF is +8.0 ps on the base and
+5.6 ps on the ECO revision.

Own checks
----------

``make -k signoff-scripts`` passed: floorplan, legality and pin order of
both levels, equivalence of the routed netlists (EQUIVALENT at both
levels), scan shift, four-state netlist simulation, SLVT share (lane 6.0%,
top 27.0%, from 19.3% before the repair's new course) and flat timing
(setup +6.5 ps, hold +10.4 ps at SS and +7.9 ps at FF, skew across a lane
edge 113.9 ps of 120). ``make eco-checks`` passed with flat timing listed:
SDC, budget (1,744 of 1,880), pin order and move, SLVT 29.9%, scan shift,
four-state, equivalence (EQUIVALENT), and flat timing -45.7 ps at SS with FF
met. ``make unit`` passed.

A clean clone at ``b192a9c`` ran ``.ci/run`` with an empty ``HOME``, beside
the whole runs of the two tops: both streams exited 0 in 51 minutes, and its
rebuilt layouts gave the same slack (lane +24.4 ps, base top +5.9 ps, ECO
revision -45.6 ps on 63 endpoints, listed).

What is open
------------

- The ECO revision misses setup at SS by 45.6 ps, listed. The clock gate
  enables behind ``tp_eg3_valid`` and ``tp_eg2_valid`` need either an SLVT
  clock gate, which the ECO does not allow itself since the gates belong to
  the clock tree, or the select gate moved up the input's wire; and
  ``tp_in0_ready``'s ends need cells that the step's bound does not give
  them, which a smaller set of moved cells in the sizing step could free.
  Neither was tried.
- No hand-off folder and no release run were made of these layouts, and
  each top had one DRC draw.
