Timing constraints
==================

The constraints are written by level and mode under ``constraints/``. Both
levels share the margins (``margins.sdc``) and the port drive and load
(``boundary.sdc``). Times are in ps and loads in fF, as the ASAP7 libraries
give them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Use
   * - ``sas_link.func.sdc``, ``sas_lane.func.sdc``
     - Functional mode, ``scan_en`` held at 0
   * - ``sas_link.shift.sdc``, ``sas_lane.shift.sdc``
     - Scan shift, both clocks at 10 ns and ``scan_en`` held at 1
   * - ``sas_link.flow.sdc``, ``sas_lane.flow.sdc``
     - Synthesis and layout: the functional constraints with ``scan_en``
       left free, so that the shift paths get hold repair as well. At the
       top, the lanes' scan inputs take 300 ps of input delay in place of
       285 ps, because they cross about 300 um of the top and routing takes
       more than the repair's margin back on them. The transport ports take
       the ECO revision's 370 ps both ways, because that revision keeps the
       base's cells and clock tree and can only size and buffer them
   * - ``sas_link_eco.flow.sdc``
     - The ECO steps: the ECO revision's functional constraints with
       ``scan_en`` free, and the lanes' scan inputs at 300 ps as in the base

Every mode has 21 ps of setup and 8 ps of hold uncertainty, and 5% early and
late derates on cells and nets. The SRAMs have a typical view only and take
10%. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 10 fF. Port
delays count from the mean clock arrival at the registers, through the
sign-off helper ``at_mean_arrival``.

Block budgets
-------------

The block's budgets are the specification's. In shift mode every port gets
4 ns of the 10 ns period, on the clock of its domain.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Ports
     - Clock
     - In and out
     - Note
   * - ``sd_*``
     - ``core_clk``
     - 250 ps
     - 35% of the period
   * - ``tp_*``
     - ``core_clk``
     - 285 ps
     - 40%, 370 ps after the ECO
   * - ``ahb_*``
     - ``fab_clk``
     - 1250 ps
     - half the period
   * - ``scan_in``, ``scan_out``
     - by chain
     - 285 ps or 1250 ps
     - the last chain is on ``fab_clk``
   * - ``core_rst_n``, ``fab_rst_n``
     - none
     - 709 ps maximum delay
     - asynchronous, see below

Both resets are asserted at the clear pins of their two-stage synchronizers and
released through them, so only the delay from the pin is bounded, with
``set_max_delay -ignore_clock_latency``, and their hold check is removed.
Every path between ``core_clk`` and ``fab_clk`` ends at a synchronizer or at a
register that a synchronized handshake loads while its data is held. Those
paths are bounded to one core period in each direction and have no hold check.

Lane budgets
------------

The lane's budgets are derived from the block's. Every lane port faces either a
block port, through the top's port buffer, or a register of the top, and the
worst case is a rear lane, whose wires run about 140 um over the front lane and
another 20 um in the channel and strip.

- SerDes ports. The block gives the SerDes 250 ps. Between the block pin and a
  rear lane's pin lie the top's port buffer and up to 160 um of M7, about
  100 ps at SS with one repeater. We add 25 ps for the difference between the
  top's mean clock arrival, to which the block budget counts, and the lane's.
  That gives 375 ps, which leaves 313 ps inside the lane for a path that ends
  or starts at a register on the lane's edge.
- Port map and reset ports. ``eg_*``, ``in_ready`` and ``rst_n`` come from
  registers of the top, and ``in_*``, ``eg_credit`` and ``st_*`` go to
  registers there. A clock-to-output of about 50 ps, the same 100 ps of wire
  and buffer and the 25 ps of clock difference leave 200 ps outside the lane.
  The lane's scan ports, which join the top's chains, take the same.
- Configuration ports. The configuration crossing holds one register for each
  bit of ``cfg_replay_timeout``, which reaches all lanes, up to 450 um away for
  a corner lane. With 50 ps to the register's output, about 300 ps of
  buffered wire and the 25 ps of clock difference, ``cfg_*`` gets 400 ps
  outside the lane, which leaves the lane 288 ps to its first register.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Lane ports
     - Input delay
     - Output delay
   * - ``sd_tx_strobe``, ``sd_rx_strobe``, ``sd_rx_data``, ``sd_tx_data``
     - 375 ps
     - 375 ps
   * - ``eg_*``, ``in_ready``, ``rst_n``, ``in_*``, ``eg_credit``, ``st_*``
     - 200 ps
     - 200 ps
   * - ``cfg_link_reset``, ``cfg_replay_timeout``
     - 400 ps
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 200 ps
     - 200 ps

All minimum delays are 0, which leaves the lane's hold margin at its inputs
independent of the top. Flat timing of both levels together, once both are
routed, is to check that the budgets add up.
