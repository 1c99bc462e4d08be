Checks of the ECO revision
==========================

The ECO revision's layout (``build/sas_link_eco/final.def``, ``final.v``)
is signed off by its own sign-off configuration, and the project's own
checks below cover what that command does not measure. Each writes into a
folder of its own, so that the base's results stay, and each fails on a
miss and on an input that is missing or can't be read. ``make eco-checks``
runs all of them and fails if any fails.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Target
     - Check
   * - ``sdc-eco``
     - The timer reads ``ECO_FUNC_SDC`` (``constraints/sas_link_eco.func.sdc``)
       on the synthesized top with the lane's slow view and writes it back
       (``check_sdc.tcl``). Every ``tp_*`` port must carry exactly one input
       or output delay on ``core_clk`` for each edge and side, 370 ps max
       and 0 ps min.
   * - ``budget-eco``
     - Sign-off's frozen figures ``cells_added`` and ``cells_moved``, from
       ``build/signoff/sas_link_eco/report.json``, against 3% of the base
       top's own cells in ``build/sas_link/final.def``, which are every
       component but the lanes, tap, filler and decap cells
       (``check_budget.py``). A missing figure fails.
   * - ``pin-move-eco``
     - The ECO layout against ``constraints/sas_link_eco.pins.csv``
       (``scripts/check_pin_order.py``), and its pins against the base's
       (``check_pin_move.py``): every pin of ``egress2``, ``ingress2``,
       ``egress3`` and ``ingress3`` moves 140 to 160 um west with its y,
       layer and shape kept, each group keeps its order, and every other pin
       stays exactly where it was.
   * - ``flat-timing-eco``
     - Flat timing of both levels with the ECO SDC, setup and hold at SS and
       FF and the 120 ps clock skew, into ``build/flat_eco``.
   * - ``slvt-eco``
     - The SLVT share of ``build/sas_link_eco/final.v``.
   * - ``scan-eco``, ``xcheck-eco``
     - Scan shift through every chain and the four-state check after reset,
       on a netlist and chains written from the ECO DEF, into
       ``build/scan_eco``. The lane's netlist and chains are the base's.
   * - ``equiv-eco``
     - Equivalence of the ECO DEF's netlist to the frozen RTL, as
       ``equiv-top``, in ``build/equiv_eco/sas_link``.

Seen to fail
------------

Before the ECO layout existed, every target was run on a stand-in whose
``build/sas_link_eco`` held the base's ``final.def``, ``final.v`` and
``final.gds``, and on bad inputs made by hand.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Result
   * - ``sdc-eco`` with the base's ``constraints/sas_link.func.sdc``
     - Fails, 1,304 port delays at 285 ps (max, rise and fall, on all 652
       ports)
   * - ``sdc-eco`` with a copy of the ECO SDC that leaves out
       ``tp_eg*_credit``, sets ``tp_in2_ready`` to 300 ps on the rising
       edge alone and adds a ``fab_clk`` delay to ``tp_eg1_sof``
     - Fails, 261 port delays, each of the three faults named
   * - ``budget-eco`` with no report, with the base's report (no frozen
       figures), and with a copy without ``cells_moved``
     - Fails, no figure
   * - ``budget-eco`` with 1,551 cells added and 326 moved
     - Fails, 1,877 over 1,876. With 1,550 added, 1,876 pass.
   * - ``pin-move-eco`` on the stand-in
     - Fails, 326 pins moved 0 um, and two pins out of the ECO order
   * - ``pin-move-eco`` on copies of the base DEF with the moved groups
       shifted 149.952 um west and one fault each: two pins swapped, one pin
       96 nm lower, one pin 12 um further west, one other pin moved
     - Each fails on its fault. The copy without a fault passes.
   * - ``flat-timing-eco`` on the stand-in
     - Fails at SS with -78.6 ps of setup slack (``tp_in3_conn[2]``), and
       FF passes
   * - ``slvt-eco``, ``scan-eco``, ``xcheck-eco``, ``equiv-eco`` and
       ``flat-timing-eco`` with no ECO layout
     - Fail, the input is missing

On the stand-in ``sdc-eco``, ``slvt-eco`` (16.9%), ``scan-eco`` (18 chains),
``xcheck-eco`` and ``equiv-eco`` pass, as they do on the base.
