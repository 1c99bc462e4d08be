Clock skew across the hierarchy and the lane's SRAM clocks (skew-1)
====================================================================

The layouts of ``c27fff8`` left the base top unsigned: setup at SS missed by
2.0 ps on two paths from ``g_lane[6]`` into the top's ingress registers, and
flat timing put the clock skew across the hierarchy at 128.3 ps (131.8 ps in
the ECO revision), over the 120 ps of the specification. The whole runs of
both tops had not ended. All figures here are from layouts rebuilt at four
threads from a clean build folder.

Cause
-----

Flat timing at SS gave these late clock arrivals on the base layout
(``build/flat/slow/sinks.txt``)::

    top registers      358.4 to 412.3 ps, mean 377.1
    lane 0 registers   332.4 to 356.8 ps
    lane 0 SRAMs       369.0 to 403.9 ps (u_replay_buf.u_sram0 the latest)

and the worst hold skew ran from ``g_lane[4]``'s ``u_reasm_buf.in_eof``
(early arrival 275.5 ps) into ``g_in_slot[8]``'s ``head_entry[65]``
(late 409.3 ps). The lanes' own registers lie within 25 ps of each other, but
the top's registers come about 35 ps after them on average. The top's tree
balances its registers against each lane's clock pin plus the insertion
delay of the lane's timing view, and that delay is the lane's latest sink
(``max_clock_tree_path`` 230.6 ps at SS), an SRAM, not a register.

The lane's SRAMs had been taken off the tree and hung on a buffer of their own
beside the nearest leaf, with the leaf's own cell. The lane's timing of the
SRAM's read clock showed that buffer to be too weak for the two clock pins
(25 fF each)::

    159.39 ^ clkbuf_4_5__f_core_clk/Y (BUFx4_ASAP7_75t_SL)
     78.91  238.30 ^ sram_clock_buffer_2/Y (BUFx4_ASAP7_75t_SL)
     10.62  248.92 ^ u_replay_buf.u_sram0.u_mem/rclk (fakeregfile_128x64)

Fix
---

The SRAM's clock buffer is now a ``BUFx12f`` whatever the leaf's cell
(``bdc9884``). Its delay falls to 31 to 35 ps, the view's latest sink to
195.4 ps, and the top's registers come about 20 ps earlier. The lane and the
top were laid out again from it, and the paths out of ``g_lane[6]``'s
``in_data[15]`` into the slot registers have room again: flat, without
uncertainty, +88.4 ps against +35.0 ps before, on a shorter route through the
relaid top, while their skew went from +7.3 to +4.9 ps
(``build/flat/slow/crossing.txt``).

On the new base the ECO revision's flat timing missed by 16.4 ps on four data
outputs of ingress channel 3 (sign-off +31.8 ps there, and +0.3 ps on
``tp_in3_ready`` into the same registers). The registers stand 17 um from the
moved pins, but the base's repeaters took each net 160 um east to the old pin,
and the ECO's repeaters brought it 150 um back::

    357.32 ^ u_port_map.g_in_channel[3].u_channel.tp_data[14]$_DFFE_PP_/CLK
    422.30 ^ .../tp_data[14]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_SL)
           rebuffer11374, load_slew23783, rebuffer6565, load_slew24702 (base)
           eco_repeater37974, eco_repeater37973 (ECO), rebuffer9555 (port cell)
    656.17 v tp_in3_data[14] (out)                  slack -16.43

The ECO's move step now takes out a run of plain buffers between a moved
port's cell and its logic, each driving the next alone, before it plans the
repeaters (``962acfe``): 246 buffers. Hold buffers on inputs stay.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At SS unless stated
     - Layouts of ``c27fff8``
     - Layouts of ``3a214fa``
   * - Lane view insertion delay, latest sink
     - 230.6 ps
     - 195.4 ps
   * - Lane sign-off, setup / hold
     - +24.4 / +8.0 ps
     - +26.7 / +8.2 ps, SIGNOFF PASS
   * - Base top sign-off, setup / hold
     - -2.0 ps (2 ends) / +9.2 ps
     - +18.4 / +5.4 ps, SIGNOFF PASS
   * - ECO revision sign-off, setup / hold
     - -1.6 ps (2 ends) / +5.9 ps
     - +5.9 / +5.7 ps, SIGNOFF PASS
   * - Skew across the hierarchy, base (flat)
     - 128.3 ps
     - 108.9 ps
   * - Skew across the hierarchy, ECO revision (flat)
     - 131.8 ps
     - 109.6 ps
   * - Flat setup / hold, base
     - +11.3 / +10.4 ps
     - +16.8 / +4.5 ps (FF)
   * - Flat setup / hold, ECO revision
     - -8.5 ps / +10.4 ps
     - +1.3 / +6.1 ps (FF)
   * - Moved inputs without a port buffer within 20 um
     - 13
     - 0

An intermediate layout, with the new lane but the ECO's old move step, read
ECO sign-off setup +0.3 ps, flat -16.4 ps and skew 106.4 ps.

Weakness of the flat port figures
---------------------------------

Flat timing counts the port budgets from one top register near the mean
clock arrival and takes it at its early arrival for an output check, where
sign-off takes it at its late arrival. Its port slacks also move by up to
16 ps with the register that a run picks: channel 2's outputs read -14.6 ps on
the layout of the ECO's last sizes step, whose run picked
``g_in_channel[1].u_channel.tp_data[15]``, and +1.3 ps on the final layout,
whose run picked ``g_lane[6].u_arbiter.eg_data[21]``. Sign-off judges the port
budgets; the flat figures of ports are a second opinion.

Whole runs
----------

All three layouts were judged whole at ``3a214fa`` with ``--record``, at
seven jobs for the tops. The first runs of the two tops started beside the
lane's and failed one check each, ``levels``::

    fail sas_lane: no run of its own has judged this GDS

since the lane's run had emptied its folder and not yet written its report.
Every other check of those runs passed, but their IR figures left out the
lanes' currents (0.36% and 0.45% on VDD). They were run again once the lane
had passed:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Lane
     - Base top
     - ECO revision
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 31 passed
   * - Setup / hold
     - +26.7 / +8.2 ps
     - +18.4 / +5.4 ps
     - +5.9 / +5.7 ps
   * - IR drop, VDD / VSS
     - 0.24%
     - 1.37% / 1.34%
     - 1.37% / 1.34%
   * - DRC
     - 0
     - 0 in 212 of 1,058 windows
     - 0 in 212 of 1,058 windows
   * - Lines / branches / mutants
     - 100% / 100% / 93.3%
     - 99.7% / 99.7% / 100%
     - 99.7% / 99.7% / 100%
   * - Cells added / moved
     -
     -
     - 715 / 514 (limit 1,858)

The ECO revision's run read::

    PASS  frozen       8 of 8 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS sas_link-eco: 31 passed; not applicable: antenna, faults, record

The project's own checks passed on all three layouts (``make signoff-scripts``
and ``make eco-checks``): equivalence, scan shift through every chain,
four-state, floorplan, legality, pin order, SLVT (lane 7.3%, top 26.2%, ECO
28.1%), flat timing, the ECO's constraints, pin move and cell budget. A clean
clone at ``3a214fa`` passed CI (``.ci/run``) in 57 minutes beside the runs of
the tops. The hand-off folders of both revisions were built from these runs,
and their standalone SDCs agreed within 0.1 ps at every port and corner.

Not run: a release run, and further DRC draws of the tops' windows.
