Lane clock tree and routing
===========================

The lane was taken from placement through the clock tree, global and detailed
routing to GDS, with its chains stitched after global placement. Three runs
decided something.

Routing faults at the SRAM pins
-------------------------------

The first detailed route left 446 faults, all at the pin edges of the
receive pair of SRAMs (x 26.94 um and 42.10 um): end-of-line and metal
spacing on M4, cut spacing on V4 against the SRAMs' own supply shapes. The
transmit pair routed clean. The SRAM pins are 24 nm squares on the macro's
edge, and M5 tracks lie at 0.012 + 0.048 k um. The transmit pair's pin edges
stood 18 nm past a track, the receive pair's 2 nm, which leaves no via
landing inside the pin. The macro script now moves each pair east by up to
47 nm until its pin edge is 18 nm past a track.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SRAM pairs at x
     - Router faults
     - Setup at global route
   * - 18.630, 50.470 um
     - 446
     - +12.8 ps
   * - 18.646, 50.518 um
     - 0
     - +10.3 ps

SRAM clocks
-----------

The tree builder gives macros a tree of their own, so the SRAMs' clock pins
are taken off before the tree and joined to it afterwards. Joined straight to
the nearest leaf net, the two 25 fF pins doubled a leaf's load. The timing
sign-off then failed its clocks check:

::

    fail port_skew/func/SS/core_clk: 0.070356 ns (at most 0.03545), u_rx_pkt.step[0]$_SDFF_PP0_/CLK at 0.3697, mean 0.2994; 27 of 784 port registers over
    fail slew/func/TT: 128.37 ps (at most 60), u_tx_pkt.s4_tail$_SDFF_PP0_/CLK; 41 of 5322 pins over

Each SRAM now has a buffer of its own, of the leaf buffer's size, on that
leaf's parent net. The clocks check passed with a port skew of 7.2 ps and
a worst clock slew of 31.9 ps at TT.

Clock buffers
-------------

With RVT buffers the lane's tree took 298 to 308 ps at the SS corner. The
top must clock its own registers that much later than the lanes' pins, so
the tree was built again from SLVT buffers, with the same skew bound of
25 ps. LVT gave 218 to 229 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock buffers
     - Insertion (ps)
     - Tree skew (ps)
   * - RVT
     - 298 to 308
     - 10.5
   * - SLVT
     - 193 to 212
     - 19.2

Sign-off
--------

``signoff run signoff/sas_lane.toml --only slack,electrical,clocks`` on the
routed lane with RVT buffers:

::

    PASS  slack        36 of 36 items passed, 92 s
    PASS  electrical   13 of 13 items passed, 92 s
    PASS  clocks       10 of 10 items passed, 198 s
    figures: period_ns=0.709 setup_slack_ns=0.023564 hold_slack_ns=0.006001

Slack through the SRAMs rests on their typical view with a 10% derate and is
an estimate.

Drop at the SRAMs
-----------------

The whole sign-off run on the lane with M5 straps every 5.4 um failed its ir
check at the east transmit SRAM, against the lane's 0.5% share:

::

    fail drop/VDD: 0.52171 % (at most 0.5), 3.65 mV at u_replay_buf.u_sram1.u_mem (78.178, 18.048)
    fail drop/VSS: 0.56786 % (at most 0.5), 3.98 mV at u_replay_buf.u_sram1.u_mem (78.178, 17.664)

With straps every 2.7 um (routing-3, on the RTL of 08:29) VDD passes and VSS
still misses, now at a clock leaf in the receive SRAMs' channel:

::

    fail drop/VSS: 0.51329 % (at most 0.5), 3.59 mV at clkbuf_leaf_27_core_clk (40.5, 32.94)

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - M5 strap pitch
     - VDD drop
     - VSS drop
     - Setup (ps)
   * - 5.4 um
     - 0.522%
     - 0.568%
     - +23.6
   * - 2.7 um
     - under 0.5%
     - 0.513%
     - +23.7

The lane draws 46.0 mW on the workload, 10 mW of it in the SRAMs, which are
taken at 2.5 mW each. Every other check of that run passed: routing, DRC
(36 of 99 windows), LVS, equivalence with synthesis and the RTL, crossings,
slack (hold +6.5 ps), clocks (168 ps mean latency, 24 ps skew, 8 ps port
skew, 33 ps slew) and electrical. The bench, coverage and mutants passed in
the run before it, on the same layout flow. The drop is left open; more VSS
connection in the SRAM channels is the next thing to try.
