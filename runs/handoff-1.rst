Hand-off of the base revision (handoff-1)
=========================================

The base revision's hand-off was built by ``make handoff-base THREADS=2`` on
the layouts that signoff-1 (lane) and signoff-3 (top) signed off, with make
told not to remake either final DEF. The lane's views were current. The top's
were older than its final DEF, so make wrote them again from the routed
database, in 1.5 minutes for the three corners. The folder holds 130 files
(532 MB), each listed with its SHA-256 in ``manifest.sha256``::

    PASS sas_link places 8 sas_lane, whose 224 cells equal those of build/sas_lane/final.gds
    PASS 53 reports of build/signoff/sas_link, verdict PASS
    PASS 53 reports of build/signoff/sas_lane, verdict PASS

Standalone constraints
----------------------

Every mode's SDC counts the port budgets from the mean clock arrival at the
registers, through ``at_mean_arrival`` of the sign-off installation.
``scripts/write_handoff_sdc.tcl`` loads the routed level with all three
corners and the views' parasitics, reads the mode's SDC with the clock tree
marked as built, and writes the SDC again, in which every port delay names the
register that ``at_mean_arrival`` chose as its ``-reference_pin``. A fresh
session then reads that SDC alone (``scripts/check_handoff_sdc.tcl``) and
compares the worst setup and hold slack at each corner and the slack at every
constrained port with the mode's own SDC. All four matched within 0.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 20 20

   * - SDC
     - Reference register
     - Ports
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - lane, func
     - ``u_pcs_rx.descrambler_state[12]``
     - 252
     - 12.96 / 142.88 / 177.44
     - 19.36 / 14.13 / 7.48
   * - lane, shift
     - ``u_tx_sched.cap_value[5]``
     - 39
     - 5553.1 / 5686.2 / 5752.3
     - 24.78 / 15.01 / 8.57
   * - top, func
     - ``u_port_map.u_credit.discarded[1]`` (core),
       ``u_ahb_regs.reg_conn_width[30]`` (fab)
     - 1434
     - 12.94 / 129.51 / 185.47
     - 20.20 / 12.39 / 6.34
   * - top, shift
     - ``u_port_map.u_table.accept[21]`` (core),
       ``u_ahb_regs.reg_conn_width[30]`` (fab)
     - 1178
     - 499.0 / 572.4 / 610.0
     - 20.83 / 12.39 / 7.78

These slacks rest on the views' parasitics, so they differ by a few ps from
the sign-off's, which extracts its own (top, func: setup at SS +12.9 ps here
and +9.5 ps in signoff-3, hold at FF +6.3 and +6.2 ps). Fewer ports count as
constrained in shift mode, the same ones under both SDCs.

With one corner loaded, as the sign-off runs, ``at_mean_arrival`` takes
another register at each corner: for the lane's func mode
``u_pcs_tx.scrambled_block[12]`` at SS, ``u_tx_pkt.gen_entry[1].entry[128]``
at TT and ``u_reasm_buf.desc_count[17][1]`` at FF. One-corner sessions of the
same procedures give the hand-off register's distance from each corner's own
mean arrival:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Register
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - lane func
     - +0.16
     - -0.15
     - -0.19
   * - lane shift
     - +0.29
     - -0.10
     - -0.29
   * - top func, core_clk
     - +0.23
     - +0.00
     - -0.18
   * - top func and shift, fab_clk
     - +0.10
     - -0.01
     - -0.11
   * - top shift, core_clk
     - -0.01
     - -0.04
     - -0.02

The reference register alone can therefore move a port slack of the hand-off
SDC against the sign-off's by up to 0.3 ps.

Checks seen to fail
-------------------

- The comparison, run by make on the lane's func SDC with the output delay
  of ``sd_tx_data[17]`` raised from 375 to 380 ps (make exit 2)::

      DIFF port sd_tx_data[17] setup fast: 215.635 ps with the mode's SDC, 210.635 ps here
      DIFF port sd_tx_data[17] setup slow: 105.839 ps with the mode's SDC, 100.839 ps here
      DIFF port sd_tx_data[17] setup typical: 176.279 ps with the mode's SDC, 171.279 ps here
      FAIL sas_lane.func.sdc: 3 of 1518 figures differ by more than 0.1 ps

  A first trial, with ``cfg_replay_timeout[5]`` 10 ps later, failed in the
  same way on that port alone. Given the committed SDC itself, the check
  stops at once: ``FAIL constraints/sas_lane.func.sdc sources a file``.
- The writer, run by make on a copy of the lane's func SDC that takes
  ``-clock core_clk`` in place of ``at_mean_arrival``, wrote no SDC:
  ``FAIL 504 of 504 port delays have no reference register, such as
  cfg_link_reset``.
- ``scripts/handoff_gds.py`` on the lane's GDS less one supply shape:
  ``FAIL build/sas_link/final.gds holds another sas_lane than ...: sas_lane
  differs``. Its first version compared shape counts and failed on the real
  GDS, since the flow's merge adds the lane's copy of each kit cell to the
  top's, so that every kit cell in the top's GDS holds its shapes twice. It
  now compares distinct shapes. signoff-3's DRC and LVS ran on that GDS.
- ``scripts/handoff_reports.py`` with another DEF under the top's name:
  ``FAIL the run in ... judged another build/sas_link/final.def than the one
  handed off``, and with a mode that the run has not:
  ``FAIL build/signoff/sas_lane/timing/scan/SS holds no setup.rpt``.

Not run
-------

The ECO revision has no layout yet, so ``make handoff-eco`` and ``make
handoff`` stop at its missing DEF. Its views rule, fed the base top's database
and the base's functional SDC, wrote a LEF and three Liberty files identical
to the base's.

Each constraint session takes 2 to 3 minutes on the lane and 4 to 8 on the
top at two threads, and the whole target took 37 minutes. It was run again
after each change to the scripts, last at commit ``2578b36``, with the same
registers and figures each time, and the comparison's failure above was seen
again on that commit.
