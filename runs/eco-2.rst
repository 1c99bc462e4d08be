I/O ECO revision of the top (eco-2)
===================================

The late change moves the pins of transport channels 2 and 3 about 150 um west
and raises every transport port's budget from 285 ps to 370 ps. It is built as
a script on the routed base top (``make eco-top``, steps in ``eco/``, plan in
the plan's section on the I/O ECO revision), with its own constraints and
sign-off configuration. This record follows the steps from the routed base to
the ECO layout that was signed off, and the attempts that were not kept.

Every port figure below is flat timing at SS of the step's database
(``build/sas_link_eco/measure/STEP``, ``eco/port_paths.tcl``): the lane copies
with their own parasitics, the top extracted from the step's DEF, 370 ps on
every transport port, counted from the top's reference register. Failing
ports count setup misses; hold is the worst hold of any transport port at SS.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 18 18

   * - Step
     - Worst setup
     - Failing ports
     - Total of misses
     - Worst hold
   * - Base at 370 ps (``eco_0_base``)
     - -78.6 ps
     - 158
     - -5.74 ns
     - +38.6 ps
   * - Pins moved 153.024 um, routed, no cell touched (``eco_pins_only``)
     - -278.6 ps
     - 406
     - -52.7 ns
     - +42.3 ps
   * - Port cells under the pins, 402 repeaters (``eco_1_move``)
     - -306.9 ps
     - 417
     - -40.0 ns
     - +37.6 ps
   * - Sizes and swaps by repair (``eco_2_size``)
     - -121.7 ps
     - 417
     - -25.4 ns
     - +37.8 ps
   * - Sizes and swaps from flat timing (``eco_3_apply``, kept)
     - -97.7 ps
     - 191
     - -6.61 ns
     - +28.6 ps

Sign-off's slack check on the base layout with the ECO's constraints
(``--only slack``) read -58.3 ps on 131 input endpoints and -31.4 ps on 29
outputs: the base's port logic and credit registers stand at x 250 to 340 um,
up to 290 um from the pins of channels 0 and 1, behind chains of small RVT
repeaters some 35 um apart at about 55 ps a stage, which met 285 ps and not
370.

Moved pins alone
----------------

With the pins moved and their nets routed again, every port of channels 2 and
3 misses, by up to 220 ps on inputs and 279 ps on outputs. A new 150 um net
hangs on the port or on a BUFx2 port buffer, and ran on M2 to M4 at up to
250 ps. The unmoved channels lost up to 39 ps as well (channel 1's outputs from
-72.0 to -110.9 ps): with no cell touched, the router moved their wires, and
the clock root's net gained 9 fF, to make room for the new nets.

Attempts
--------

1. Port cells under the new pins, then the router's repair of routed timing
   (``eco_2_repair``, at a shift of 149.952 um, commit ``584d0d1``). Its first
   round gained from -408 to -311 ps by the top's own timing with 632
   repeaters, and its later rounds undid themselves. Flat timing left -283.5
   ps and channel 0's outputs worse than before (-195.9 ps), and sign-off's
   frozen figures counted 1,699 cells added, 1,121 moved and 8,933 nets
   rerouted: over the budget of 1,876 and no better. Not kept.
2. The long nets of the moved port cells kept to M6 and M7, whose wires are
   wider. The global route overflowed on 6,997 edges and the detailed router
   left 25,606 violations: those layers are taken by the straps' via stacks
   and the rear lanes' nets. Stopped at that step.
3. Kept: port cells under the pins, ``BUFx12f`` SLVT repeaters on their long
   nets (one per 70 um of driver-to-load line, 402 in all), then a repair by
   sizes and swaps alone on the top's extracted parasitics, then sizes and
   swaps chosen from flat timing cell by cell (1,968 changes, each option
   timed on its path's end) and applied by the top's session under a 6 ps
   hold guard at both corners, with every unchanged cell locked while the
   changed ones were legalized. The shift grew to 153.024 um so that channel
   3 ends 3.7 um from ``core_clk``.

What is left
------------

Flat timing of the ECO layout (``make flat-timing-eco``): setup -97.3 ps at SS
(``tp_in2_conn[0]``), hold +19.4 ps at SS and +6.3 ps at FF, core clock
arrival spread 82.8 ps, worst skew on a path across a lane edge 108.1 ps (the
base's 110.3), against 120 ps. Sign-off's slack check (``--only
routing,slack,electrical,frozen,rebuilt``): setup -81.0 ps on 117 endpoints,
all transport inputs, and output setup -41.3 ps on 30 outputs; frozen,
electrical and rebuilt pass.

- ``tp_in{2,3}_ready`` and the egress valid inputs: after 150 um of wire and
  repeaters (about 90 ps), the ingress channel's ready logic is about seven
  gates (about 200 ps) to registers such as ``tp_err``, whose clock arrives
  53 ps before the mean that the budget counts from.
- Outputs of channels 2 and 3: the ingress registers and the credit registers
  stand 110 to 230 um from the moved pins and are clocked about 50 ps after
  the mean. Channel 3's base repeaters stand east of its registers, so its
  output nets run east to them and back west past the register to the new
  pin, as the review foresaw.
- Sizes and swaps saturate there: the flat chooser left the worst path at
  -82.1 ps through its sixth round. A probe on the final layout that also let
  registers grow (flat timing only, not applied) changed 295 more cells and
  left the worst at -98.3 ps, against -97.7.

What would close these paths is to move the port registers of channels 2 and
3 toward their pins, with their clock leaves and scan order, and to take out
or move channel 3's base repeaters. That is not done, and the misses stand in
``signoff/pending`` with these figures.

Cells and wires
---------------

Against the routed base, by ``eco/write_frozen.py`` and sign-off's frozen
check: 402 cells added, 1,085 moved (326 port cells and the cells that grew
and were legalized), none removed, 1,487 of the 1,876 allowed. Sign-off counts 1,836 cells
resized in place and 5,979 nets rerouted. The frozen check passes with these moved
cells and the 326 moved pins under ``except``, and with four pins whose west
neighbour along the edge changed with the move (``ahb_haddr[0]``,
``core_clk``, ``sd_tx_data[40]``, ``sd_tx_data[120]``). The SLVT share is
19.8% (``make slvt-eco``).
