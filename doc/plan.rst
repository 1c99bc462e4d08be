Galangal-SAS plan
=================

Galangal-SAS is the link and port layer for ``LANES`` 24G SAS lanes of a
storage I/O controller, which carries two of these blocks for its 16 lanes. We
build it in ASAP7 for 1.41 GHz at the SS corner (0.63 V, 100 C). One lane
partition, ``sas_lane``, is hardened once and placed ``LANES`` times under the
top level, ``sas_link``, which holds the port map, the AHB-Lite registers and
the clock-domain crossings. Ports, formats, protocol and registers are
specified in the interface specification; the signals between units are in the
unit interface note. This note gives the structure, clocking, floorplan and
the sizes and margins behind them.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Module
     - Contents
   * - lane partition
     - ``sas_lane``
     - PCS (gearboxes, block lock, scrambler, RS(30,26) encoder and decoder),
       packet layer (transmit buffer and replay, scheduler, packet builder,
       receive parser, reassembly with frame CRC), link control, four SRAMs
   * - top
     - ``sas_link``
     - ``port_map``, ``ahb_regs``, configuration and status crossings, reset
       synchronizers and reset tree, the lanes

Every SRAM is the kit's 1R1W ``fakeregfile_128x64`` (128 words of 64 bits,
8.36 x 33.6 um, pins on one long edge on M4, typical Liberty only) behind our
wrapper ``sram_1r1w_128x64``. A lane has four: the transmit buffer of each
slot, which is also its replay store, and the receive buffer of each slot.
Each holds 16 packet slots of 16 dwords, which is the 16-packet window of a
5-bit sequence number.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 709 ps
     - Lanes, port map, transport and SerDes interfaces, counters
   * - ``fab_clk``
     - 2.5 ns
     - AHB-Lite registers; asynchronous to ``core_clk``
   * - both, mode ``shift``
     - 10 ns
     - Scan shift, with ``scan_en`` at 1

Uncertainty is 21 ps for setup and 8 ps for hold, with 5% OCV on cells and
nets and 10% on the SRAMs, which have only a typical view. Clock gates are
``ICGx1`` cells behind ``clock_gate``, with their test enable on ``scan_en``.
Every crossing between the clocks is in the top, through ``sync_2ff`` for
control bits and a four-phase handshake that holds its data stable.

Rates and margins
-----------------

- The SerDes runs 40-bit words at 562.5 MHz (22.5 Gbaud). A 150-bit block
  carries 128 payload bits, so a lane carries 22.5 x 128/150 = 19.2 Gb/s each
  way. At 709 ps, 562.5 MHz is 0.399 words a core cycle, which the bench
  drives as 75 strobes in 188 cycles (20 blocks). Those 20 blocks carry 2,560
  payload bits in 133.3 ns, or 19.206 Gb/s.
- The lane moves a dword a cycle each way (45.1 Gb/s), so the line and never
  the lane sets the rate, provided no block idles while a packet waits.
- A DATA packet is 20 dwords for 16 dwords of frame data, so frame data is at
  most 16/20 of the payload, 15.4 Gb/s a lane.
- The decoder takes four symbols a cycle, eight cycles for a 30-symbol
  codeword, against 15 cycles between codewords at the line rate.
- The replay window is 16 packets of 20 dwords for each slot, 10,240 line
  bits, which is 533 ns of the whole line or 1,066 ns at half of it. The ACK
  round trip in loopback is a few hundred cycles, so the window does not limit
  the rate, and the default replay timeout of 1,023 cycles (725 ns) lies above
  the round trip.
- The scheduler's pick, credit check and send-pointer update close in one
  cycle: about eight gate levels (200 ps) after registered requests and credit
  flags, against 688 ps. A grant reaches the packer in five cycles, one of
  which is the SRAM read (218 ps, 240 ps with the 10% derate).

Floorplan
---------

The block sits in a die corner and reaches the SerDes column and the transport
layer only across its north edge, so every signal port is on that edge.

- The outline is a rectangle of about 2:1 with its long edge north. The lanes
  stand in two rows of four: lanes 0 to 3 in the front row under a strip along
  the north edge that holds the top's own logic, and lane ``c+4`` behind lane
  ``c``. Channels between partitions are at most 12 um wide. All lanes are
  placed R0, so one abstract and one timing view serve them all.
- North-edge pins go in column groups, west to east: SerDes lane ``c``,
  SerDes lane ``c+4``, then transport channel ``c`` (egress, ingress), for
  ``c`` = 0 to 3. The clock, resets and scan pins are at the middle, the AHB
  port and ``fab_clk`` at the east end. Pins use every other slot of their
  layer, so that a moved bus has free slots to land in. The block has about
  1,440 signal pins: 656 SerDes, 652 transport, 87 AHB and 41 clock, reset
  and scan pins, which need about 138 um of the edge at every other M5 slot.
- A lane has its pins on its north edge. A rear lane's nets run north over
  the front lane on M6 and M7, about 140 um, driven by buffers at the lane's
  ports and at the top's ports.
- Inside a lane the PCS and FEC decoder lie under the north edge and the
  packet layer between them and the SRAMs. The four SRAMs stand upright along
  the south edge in two mirrored pairs (MY and R0), each pair facing a logic
  channel of about 15 um, so that their M4 pins reach logic and their M4 rails
  cross the lane's M5 straps.
- Partitions route on M1 to M5, at 56% starting utilization. The top routes
  M1 to M7 over them. Power is an M8 and M9 mesh over the whole block, with via
  stacks to the lanes' M5 straps.

Pin order
~~~~~~~~~

The pin order of each level is written in one file, which the layout scripts
place the pins from and which goes to chip integration with the hand-off:
``constraints/sas_link.pins.csv`` for the top's north edge and
``constraints/sas_lane.pins.csv`` for a lane's north edge, which faces the
top's channels. Placement stops on a port of the netlist that the file lacks
and on a name in the file that matches no port. Each row is one pin bit, and
the rows run west to east.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Column
     - Content
   * - ``order``
     - Position from the west end, counting from 1
   * - ``port``
     - Port name with its bit (``sd_tx_data[40]``)
   * - ``group``
     - Top: ``serdes0`` to ``serdes7``, ``egress0`` to ``egress3``,
       ``ingress0`` to ``ingress3``, ``control`` and ``ahb``. Lane:
       ``serdes``, ``control``, ``egress`` and ``ingress``
   * - ``side``
     - Edge of the block (``north`` for every pin)
   * - ``layer``
     - Pin layer (``M5``)

Inside a group, buses go in ascending bit order. A SerDes group holds the
transmit data, the transmit strobe, the receive strobe and then the receive
data. The top's groups run ``serdes<c>``, ``serdes<c+4>``, ``egress<c>``,
``ingress<c>`` for each lane column, with ``control`` (``core_clk``, the
resets and the scan ports) between columns 1 and 2 and ``ahb`` (ending in
``fab_clk``) at the east end.

The file fixes the order, and the layout scripts fix where each run of
groups starts:

- At the top, a lane column's four groups run on without a gap from the
  column's west edge, ``control`` is centred on the middle of the edge, and
  ``ahb`` ends about 10 um short of the east edge.
- In a lane, the groups are centred at 0.2, 0.5, 0.7 and 0.87 of the width,
  at least 2 um apart.

Both files are written by ``scripts/write_pin_order.tcl``
(``make pin-order-files``) and are changed there, never by hand.
``make pin-order-top`` and ``make pin-order-lane`` check a level's routed DEF
against its file. They fail when a pin is missing or not in the file, stands
on another edge or layer, is out of order west to east, is off its layer's
tracks, or stands on the track next to another pin of its layer.

Sizes
-----

The first synthesis gave 18,425 cells for a lane and 35,970 for the top's own
logic, against the planned 34,000 and 28,000. Eight lanes and the top then come
to 183,370 cells, and eight is the number of lanes within the accepted 5 to 8
that comes nearest 300,000, so ``LANES`` is 8. The sizing record in ``runs/``
gives the arithmetic. The RTL synthesizes to 18,492 cells for a lane and
36,012 for the top, 183,948 in all, and the routed block holds 233,055 cells
as placed (21,390 in each lane and 61,935 in the top, with repair,
clock-tree, tie and port buffer cells, without taps, filler and decap),
254,808 with its taps (``scripts/placed_cells.py``). Nothing was padded or cut to reach a size.

- A lane at 56% starting utilization, with its four SRAMs (1,124 um2), is
  100.98 x 83.97 um. Its SRAMs stand in two pairs, each facing a 15 um channel,
  along its south edge.
- The block is 456.5 x 229.8 um (2.0:1): two rows of four lanes with 12 um
  channels, under a north strip of about 40 um for the top's logic.

Power and IR drop
-----------------

The 2% static drop limit is shared: 1.5% for the top's M8 and M9 mesh and 0.5%
inside a lane, since the drops add. The top is fed at points on its M9 straps
on a 40 um grid for each rail, which stand for the chip's bumps, as the
integration notes give them. Each SRAM is taken at 2.5 mW over its
Liberty power, which the workload puts at about 7.7 mW, so the analysis runs
each SRAM at about 10 mW and a lane at about 46 mW.

- Cells hang from M1 and M2 rails of 18 nm, which drop about 3 mV a micron
  under a clock buffer. A lane has M5 straps, its supply pins, every 2.7 um
  for each rail. The SRAM pairs stand 12 strap pitches apart, and the strap
  offset puts a VDD and a VSS strap just inside both ends of each channel's
  rows, so no row ends more than 0.5 um past its last strap.
- The top's own M5 straps divide the lane pitch into 41, which puts straps
  just inside the ends of every channel's rows in the same way.
- The top's M9 has 2 um straps, the widest that the rules allow, VDD and VSS
  in turn every 3 um. Its M8 has a band of four 0.48 um straps for each rail,
  0.12 um apart, VDD and VSS bands in turn every 3.04 um. A lane's SRAMs draw
  most of its current through its M5 straps, which reach an M8 band of their
  rail every 6.08 um, by via stacks of five rows of cuts under each strap of
  the band, whose M6 pieces stay under the deck's 0.64 um.
- The drop analysis draws a lane's current from its M5 straps along the lane's
  middle row. The M8 bands step by 1/31 of the distance between the two lane
  rows' middles, so that both middles lie in the gap between a VDD and a VSS
  band, within about 0.4 um of each. The floorplan check fails a lane whose
  middle lies over 1 um from an M8 strap of either rail.

Clock tree
----------

``core_clk`` enters at the middle of the north edge. At the top a root buffer
beside the pin drives two half-trunk buffers, each midway over two lane
columns, and these drive one column buffer in the strip above each lane
column, so that the four columns sit at the same depth and wire length. Each
column net carries the clock pins of its two lanes and the top's own
registers and clock gates nearest to it, and the tree builder puts the leaves
under it (``flow/sas_link/cts.tcl``). It balances the top's registers against
each lane's clock pin plus the insertion delay of the lane's timing view,
with 40 ps of skew allowed among the top's sinks.

A lane's tree is built with 25 ps of skew allowed. The SRAMs' clock pins are
taken off the net while it is built, so that they get no macro tree of their
own. Afterwards each SRAM gets a ``BUFx12f`` beside the leaf buffer nearest
to it, on that leaf's parent net, which drives its two clock pins (25 fF
each) and clocks it with the leaf's registers (``flow/sas_lane/cts_post.tcl``).

The view's insertion delay is that of the lane's latest sink, and the top
follows it. The SRAM buffer must therefore be strong: a copy of a ``BUFx4``
leaf took 79 ps to drive the two pins, the SRAMs came up to 47 ps after the
lane's last register, and the top's registers were balanced about 35 ps after
the lane registers that they exchange data with.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - At SS
     - Base revision
     - ECO revision
   * - Lane view insertion delay, earliest and latest sink
     - 153.1 and 195.4 ps
     - the same lane
   * - ``core_clk`` arrival at every sink, late
     - 317.1 to 399.1 ps
     - 320.3 to 402.9 ps
   * - Worst skew on a path across a lane's edge (limit 120 ps)
     - 108.9 ps
     - 109.6 ps

The arrivals and skews are flat timing of the routed layouts of ``3a214fa``
(``make flat-timing`` and ``make flat-timing-eco``, run record "Clock skew across the hierarchy and the
lane's SRAM clocks"). The skew of a path is its capture clock's latency less
its launch clock's, derated as the check uses them, with the common path
credited.

I/O ECO revision
----------------

The transport neighbour's revised floorplan moves the pins of transport
channels 2 and 3 about 150 um west along the north edge, in the same order,
and raises the transport budgets from 285 ps to 370 ps on every ``tp_*`` port,
both ways. The ECO revision ships beside the base revision. It is a script on
the routed base top (``make eco-top``, scripts in ``eco/``), which leaves the
base's RTL, constraints and layout scripts as they are. The clock tree and the
lanes (their places and views) stay, no cycle of latency is added, and any new
flop would join an existing clock leaf and scan chain. The ECO revision has
its own constraints (``constraints/sas_link_eco.func.sdc`` with 370 ps on the
transport ports, the base's shift constraints) and its own sign-off
configuration with the same limits.

What the change costs
~~~~~~~~~~~~~~~~~~~~~

The ECO can only size, swap and buffer what the base leaves, so the base's
layout constraints give the transport ports the ECO revision's 370 ps both
ways (sign-off still holds the base to 285 ps). The routed base then meets
370 ps at its own pins on every channel: flat at SS with 370 ps on every
transport port (``build/sas_link_eco/measure/eco_0_base``) its worst port has
+11.2 ps. What the ECO must carry is the move itself, about 150 um of new wire
on each of the 326 moved nets, and the repeaters and sizes that it needs.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Channel, direction
     - Ports
     - Base at 370 ps, worst
     - ECO layout, worst
     - ECO layout, hold
   * - 0 in
     - 73
     - +34.4
     - +27.7
     - +34.7
   * - 0 out
     - 90
     - +18.2
     - +17.5
     - +91.0
   * - 1 in
     - 73
     - +65.8
     - +43.4
     - +21.7
   * - 1 out
     - 90
     - +11.2
     - +19.2
     - +78.7
   * - 2 in
     - 73
     - +41.1
     - +6.1
     - +38.3
   * - 2 out
     - 90
     - +49.3
     - +1.3
     - +120.8
   * - 3 in
     - 73
     - +42.2
     - +11.9
     - +47.2
   * - 3 out
     - 90
     - +44.4
     - +16.1
     - +42.4

Slack is in ps, flat at SS with 5% OCV and 21 ps of uncertainty
(``eco/port_paths.tcl``), on the routed base (``eco_0_base``) and on the
final ECO layout (``6_final``). These flat figures count the budgets from one
register near the mean clock arrival, taken at its early arrival for an output
check, and they move by up to 16 ps with the
register that a run picks (channel 2's outputs read -14.6 ps on the layout of
the last sizes step, ``eco_5_size``, whose run picked another one). Sign-off
takes the reference at its late arrival for both, and judges the port budgets.

Moved pins
~~~~~~~~~~

Each moved group keeps its shapes, layer (M5), slot parity and internal order,
and shifts west by 153.024 um, which is 1,594 slots of 0.096 um. Both land on
stretches of the edge that the base leaves free, and no other pin moves.
Channel 3's last pin then stands 3.7 um west of the control group, whose first
pin is ``core_clk``, a little more than the 3.2 um that the base leaves east of
the control group.

.. list-table::
   :header-rows: 1
   :widths: 20 12 24 24 20

   * - Groups
     - Pins
     - Base, x in um
     - ECO revision, x in um
     - Free stretch, x in um
   * - ``egress2``, ``ingress2``
     - 163
     - 249.036 to 264.588
     - 96.012 to 111.564
     - 42.540 to 122.316
   * - ``egress3``, ``ingress3``
     - 163
     - 360.108 to 375.660
     - 207.084 to 222.636
     - 153.612 to 226.380

``constraints/sas_link_eco.pins.csv``, written by ``eco/write_pin_order.tcl``
from the base's file, gives the ECO revision's order west to east: channel 2's
groups follow ``ingress0`` and channel 3's follow ``ingress1``, and every
other group keeps its place.

Edits
~~~~~

The steps run in this order, each from the database that the one before it
saved, and every cell that a step does not change is locked while the step's
cells are legalized.

- Port cells. Every top port's net has a buffer, which the base's placement
  puts at the pin or up to about 100 um toward its logic. The 326 buffers of
  the moved pins, or the hold buffer that stands in for one, are placed again
  in the top row under the new pins, so that the pin nets stay short. The base
  keeps a strip 10 um deep under each landing span free of cells (a soft
  placement blockage, 2 um wider than the span each side), which the ECO
  removes first. At 6 um the sizes step left 114 routing violations at
  channel 3's landing span, where its nets turn east beside the control
  group's pins.
- Base repeaters out. The base's repeaters ran each moved net from its logic
  to the old pin, and left in they would take it there and back (the data
  outputs of ingress channel 3, whose registers stand 17 um from their new
  pins, ran 160 um east and 150 um back). A run of plain buffers between a
  moved port's cell and its logic, each driving the next alone, is taken out,
  so that the port cell joins the logic's own net (246 buffers). Hold buffers
  on an input stay, since its short path needs them at FF.
- Repeaters. Each port cell's other net now runs up to about 150 um to the
  channel logic. It gets ``BUFx12f`` SLVT repeaters, evenly spaced on a line, one for
  each 70 um of that line (471 on the 326 nets). On an input the line runs
  from the port cell to the middle of its loads; on an output it runs from the
  net's driver to the port cell, and the repeaters drive the port cell alone,
  since the driver often has other loads beside it. Keeping these nets to M6
  and M7 instead was tried, and overflowed: those layers are taken by the
  straps' via stacks and the rear lanes' nets.
- Sizes and threshold swaps in place. A repair by sizes and swaps alone runs
  on the top's extracted parasitics, then flat timing at SS chooses further
  sizes and swaps, cell by cell, timing each option on the path through the
  cell, and the top's session applies them under a hold guard of 6 ps at both
  corners. A register may take its SLVT twin alone. Where the twin's scan link
  to the next register's scan input then falls below the hold margin at FF, a
  ``BUFx2`` RVT buffer goes ahead of that scan input (none was needed on the
  present layout).
- Late inputs taken last (``eco/logic.tcl``, after the sizes and swaps). On
  the setup paths from a transport input that still miss, the delay buffers
  of the base's hold repair and buffers right behind another buffer come out
  where hold keeps 6 ps. The delay buffers are found by their names, so the
  step may take out a hold buffer that stands in as a moved input's port
  cell; on the present layout every moved input keeps a buffer within 20 um
  of its pin. Then, for each register input or clock gate enable
  that the late input reaches through two gates or more, the logic between
  them is copied with the input at 0 and at 1, reduced by constant
  propagation, and one gate selects between the two copies with the input
  itself (a Shannon expansion). The register's next state is the same
  function, and the equivalence proof against the frozen RTL checks it; no
  flop is added or cloned. Copies that load another net with two pins or more
  get a buffer of their own, and the step adds at most 180 cells besides those
  buffers. The input's complement comes from one inverter for every 12
  selects, placed at their middle. The input's own loads are cut into parts
  of 12 in the same way, and every part but the one nearest its driver gets a
  buffer at its middle; the driver is resized for what stays on it. Without
  the split, ``tp_in2_ready``'s last repeater drove 39 loads over channel 2's
  ingress registers and the input missed by 51.8 ps.
- Sizes and swaps again (``eco_5_size``), the first round's repair on the
  logic step's result.
- The egress data clock gates open on the registered ready alone (RTL), so
  that no transport input reaches a clock gate's enable: a clock gate sets up
  about 50 ps before a clock that reaches it well ahead of the registers.
- Registers are not moved toward their pins. A port register also feeds the
  channel logic, and a moved register stays on its clock leaf, so its clock
  wire would grow and its skew against the tree change.
- The lanes, the clock tree's cells and the clock nets are never edited; the
  clock nets are dont_touch in every repair. The router may still move clock
  wires next to the edits, and the skew across the hierarchy is measured
  again on the ECO layout.

Cell budget
~~~~~~~~~~~

The base top's own cells are its logic cells (with the port buffers, repair
buffers, clock-tree cells and scan flops) and its tie cells. Its tap, filler
and decap cells and the eight lanes are not counted, in the base or in the
ECO revision. At most 3% of the own cells may be added or moved. The plan was
326 moved port cells, about 400 repeaters, the cells of the logic step, and
the sized cells that legalization moves. The routed base holds 61,935 own cells, so the bound is 1,858. Sign-off's
frozen figures of the ECO layout count 715 cells added and 514 moved, 1,229
in all; 345 cells were removed, mostly the base's repeaters on the moved
nets, and 611 resized (run record "Clock skew across the hierarchy and the
lane's SRAM clocks"). Sign-off's frozen figures against the routed
base DEF give the count (``eco/write_frozen.py`` writes the table), and
``make budget-eco`` holds it to 3% of the base.
