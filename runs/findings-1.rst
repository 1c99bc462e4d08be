Size, top placement and clock margins of the routed base (findings-1)
=====================================================================

We measured three things on the routed base layout as signoff-3 left it: the
top of ``b0976b5`` after its setup ECO, over the lane judged in signoff-1.
Nothing was rebuilt, no layout, constraint or flow script was changed, and no
sign-off run was started. The flat timing of both corners was run again into
our own build folder at two threads, on the top's SPEF that ``make
flat-timing`` had extracted for signoff-3, and gave the same log figures and a
byte-identical ``crossing.txt`` at both corners. Every other figure below comes
from the scripts added with this record:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Script
     - What it gives
   * - ``scripts/placed_cells.py``
     - Components of each routed DEF by kind, beside the synthesized netlists
   * - ``scripts/port_paths.tcl``
     - Worst setup path of every ``sd_`` and ``tp_`` port, timed flat as
       ``flat_timing.tcl`` times (same loading, same SDC, port budgets counted
       from the top's own reference register)
   * - ``scripts/port_geometry.py``
     - Those paths against the DEFs: pin to register distance, routed length of
       the nets on the path, worst and median per pin group
   * - ``scripts/top_cells.py``
     - The top's cells by function, where they sit, the placement density
       along the north strip, and the clock column of each register against
       where it sits now and at placement
   * - ``scripts/clock_margins.tcl``
     - Clock paths of the skew paths over 100 ps, the ten worst hold paths,
       the top's clock leaves and the trunk, flat at one corner
   * - ``scripts/clock_summary.py``
     - Those tables grouped, and the ungated leaves in the strip over columns 0
       and 1

The timing scripts run in the router's timer with the environment that ``make
flat-timing-CORNER`` gives ``flat_timing.tcl`` and ``REPORTS`` in our own
folder::

    REPORTS=build/ports/slow $LAYOUT -exit -threads 2 scripts/port_paths.tcl
    REPORTS=build/margins/CORNER CROSSING=build/flat/CORNER/crossing.txt SKEW_FLOOR=100 HOLD_COUNT=10 \
      $LAYOUT -exit -threads 2 scripts/clock_margins.tcl
    LANE_DEF=... TOP_DEF=... LANE_NETLIST=.../synth/synth.v TOP_NETLIST=... python3 scripts/placed_cells.py
    PORT_PATHS=build/ports/slow/port_paths.tsv TOP_DEF=... LANE_DEF=... python3 scripts/port_geometry.py
    TOP_DEF=... PLACED_DEF=.../placed.def LANE_LEF=.../views/sas_lane.lef python3 scripts/top_cells.py
    MARGINS=build/margins FLAT=build/flat TOP_DEF=... LANE_LEF=... python3 scripts/clock_summary.py

Each script stops with an error and a non-zero exit on a missing input file,
which we saw once for each of them.

F1. Size as placed
------------------

``placed_cells.py`` sorts every component of ``build/sas_lane/final.def`` and
``build/sas_link/final.def`` by the first rule that matches:

- by master: ``sas_lane`` (lane instance), ``fakeregfile_*`` (SRAM),
  ``FILLER*`` (filler), ``DECAP*`` (decap), ``TAPCELL*`` named
  ``TAP_TAPCELL_ROW_*`` (tap in the row) or ``PHY_EDGE_ROW_*`` (tap at the row
  end, the same master);
- by name found in the level's synthesized netlist: logic from synthesis. The
  flops keep their names through the scan swap, so the scan flops count here;
- ``TIEHI*`` and ``TIELO*`` not in synthesis: tie cells added by layout, named
  after their load (255 on the lane's four SRAMs, 39 on
  ``u_port_map.u_table.slot_leader``);
- by name: ``clkbuf_*``, ``clock_root_buffer``, ``clock_half_N_buffer``,
  ``clock_column_N_buffer`` and ``sram_clock_buffer_N`` (clock tree),
  ``inputN``, ``outputN``, ``scan_in_buffer_N`` and ``scan_out_buffer_N`` (port
  buffers), ``holdN`` (hold repair), ``rebufferN`` and ``splitN`` (setup
  repair), ``remapN`` (gates remapped by repair), ``load_slewN``, ``wireN`` and
  ``max_lengthN`` (slew, load and length repair).

A component that fits no rule stops the script, and none was left. As a cross
check, the DEF's ``SOURCE DIST`` marks exactly the taps, filler and decap of
both levels (27,158 and 128,768), and ``SOURCE TIMING`` all added cells but the
eight and eleven that the project's own scripts place (SRAM clock buffers, the
trunk and the scan buffers).

.. list-table:: Components of the routed DEFs (``placed_cells.py``)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Kind
     - Lane
     - Top, own
     - Block (8 lanes and top)
   * - Logic from synthesis
     - 17,962
     - 35,703
     - 179,399
   * - of which scan flops / clock gates
     - 5,324 / 52
     - 9,678 / 76
     - 52,270 / 492
   * - Gates remapped by repair
     - 546
     - 323
     - 4,691
   * - Setup repair buffers
     - 771
     - 5,824
     - 11,992
   * - Hold repair buffers
     - 1,501
     - 5,265
     - 17,273
   * - Slew, load and length buffers
     - 3
     - 13,539
     - 13,563
   * - Clock tree buffers
     - 216
     - 705
     - 2,433
   * - Port buffers
     - 252
     - 1,143
     - 3,159
   * - Tie cells added by layout
     - 260
     - 41
     - 2,121
   * - **Cells of the design**
     - **21,511**
     - **62,543**
     - **234,631**
   * - Tap cells in the rows / at row ends
     - 267 / 1,368
     - 1,755 / 6,918
     - 3,891 / 17,862
   * - Cells of the design with the taps
     - 23,146
     - 71,216
     - 256,384
   * - Filler
     - 11,190
     - 33,793
     - 123,313
   * - Decap
     - 14,333
     - 86,302
     - 200,966
   * - SRAM macros
     - 4
     - 0
     - 32
   * - Lane instances
     -
     - 8
     - 8
   * - All components
     - 48,673
     - 191,319
     - 580,703

We count as placed the cells of the design, 234,631 for the block, with the
32 SRAMs beside them. Taps bring that to 256,384. Filler and decap only fill
the rows and are not cells of the design, so they are left out. The placed
block is then 78% of the 300,000 of the target, or 85% with the taps.

The synthesized netlists hold 18,483 instances for the lane (18,479 cells and
4 SRAMs) and 35,970 for the top (35,962 cells and the 8 lanes). The top
confirms 35,970, which counts its 8 lane instances as cells. The lane does not
confirm 18,425: that count belongs to the earlier RTL of the sizing record and
placement-6 (5,313 and 5,322 registers there, 5,324 now). With today's
netlists the block has 8 x 18,483 + 35,970 = 183,834 instances, which are
183,794 standard cells, 32 SRAMs and 8 lanes. The README's 183,370
(8 x 18,425 + 35,970) counts the SRAMs and the lane instances as cells too. Of the synthesized cells, 517 in
the lane and 259 in the top are no longer in the routed DEF, since repair
remapped them (the ``remapN`` gates).

Layout adds 16% to the lane's synthesized cells and 74% to the top's. At the
top most of it is buffering of long wires: 13,539 slew, load and length
buffers, 5,824 setup buffers and 5,265 hold buffers.

F2. Top placement against the data flow
---------------------------------------

Port paths of column 0 and column 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port's worst setup path at SS, flat (``port_paths.tcl``), with its pin
to register Manhattan distance and the routed length of the nets it runs
through, whole nets, from the top's and the lane's DEF
(``port_geometry.py``). For an input the delay runs from the pin to the first
register's data pin, for an output from the last register's clock pin to the
pin. The SerDes registers are in the lanes, the transport registers in the
top. Budgets are 250 ps (SerDes) and 285 ps (transport).

.. list-table:: Port paths at SS, worst / median (ps, um)
   :header-rows: 1
   :widths: 16 8 8 14 14 20 20

   * - Group
     - Way
     - Ports
     - Slack
     - Delay
     - Distance
     - Wire
   * - serdes0 (lane 0)
     - in
     - 42
     - +82.2 / +155.9
     - 220.7 / 162.0
     - 124.4 / 60.8
     - 130.8 / 62.8
   * - serdes0
     - out
     - 40
     - +87.9 / +135.8
     - 356.4 / 308.7
     - 124.3 / 118.8
     - 126.8 / 120.4
   * - serdes4 (lane 4)
     - in
     - 42
     - +35.8 / +70.3
     - 277.5 / 242.5
     - 210.8 / 147.2
     - 244.4 / 178.3
   * - serdes4
     - out
     - 40
     - +28.7 / +71.8
     - 417.6 / 373.1
     - 210.7 / 205.2
     - 239.2 / 228.4
   * - egress0
     - in
     - 72
     - +28.5 / +127.4
     - 289.3 / 172.4
     - 343.3 / 118.5
     - 400.3 / 123.2
   * - egress0
     - out
     - 17
     - **+7.9** / +51.5
     - 357.3 / 311.0
     - 306.4 / 242.0
     - 313.7 / 249.9
   * - ingress0
     - in
     - 1
     - +34.7
     - 289.1
     - 238.7
     - 242.2
   * - ingress0
     - out
     - 73
     - +25.0 / +97.4
     - 332.1 / 280.3
     - 239.3 / 79.5
     - 254.4 / 85.0
   * - serdes3 (lane 3)
     - in
     - 42
     - +57.6 / +144.5
     - 252.5 / 172.4
     - 124.4 / 60.8
     - 131.2 / 64.7
   * - serdes3
     - out
     - 40
     - +51.1 / +87.4
     - 381.2 / 345.4
     - 124.3 / 118.7
     - 136.5 / 123.2
   * - serdes7 (lane 7)
     - in
     - 42
     - +53.6 / +85.4
     - 269.5 / 242.1
     - 210.7 / 147.1
     - 217.6 / 167.8
   * - serdes7
     - out
     - 40
     - +14.3 / +53.5
     - 407.8 / 369.6
     - 210.6 / 205.1
     - 243.6 / 229.4
   * - egress3
     - in
     - 72
     - +58.0 / +129.9
     - 259.0 / 175.6
     - 89.8 / 72.4
     - 109.5 / 81.1
   * - egress3
     - out
     - 17
     - +140.5 / +171.1
     - 219.3 / 192.5
     - 19.9 / 11.1
     - 21.2 / 10.4
   * - ingress3
     - in
     - 1
     - +36.5
     - 281.7
     - 113.3
     - 122.6
   * - ingress3
     - out
     - 73
     - **+6.4** / +46.7
     - 350.9 / 310.9
     - 125.4 / 112.5
     - 156.8 / 122.4

- The SerDes paths have the same geometry in every column, since they pass
  the top through a port buffer (and repair buffers on the rear lanes' 140 um)
  and end in the lane. Column 0 shows no loss against column 3 there.
- Column 0's transport paths run far. Its credit and ready outputs start in
  ``u_port_map.u_credit`` and the egress channel at x 272 um median, 242 um
  from their pins at x 34 to 35 um, and its ingress outputs start at x 114 um,
  80 um east of their pins. The worst, ``tp_eg0_credit[9]``, meets by +7.9 ps.
- Column 3 is no better. Its ingress registers sit at x 265 um, 112 um west of
  their pins, and ``tp_in3_conn[2]`` at +6.4 ps is the worst port path of the
  block (and the worst flat setup path, as in signoff-3).

Every port path meets its budget, and the thinnest of column 0 (+7.9 ps) is
no thinner than column 3's (+6.4 ps). The paths show no cost, so by the
project's rule the floorplan of the base revision stays as it is.

Note that the later raise of the transport budget to 370 ps takes 85 ps from
each transport path. By subtraction from this run alone, with nothing else
changed, 32 of column 0's 163 transport ports and 78 of column 3's would go
below zero (73 of the 73 ingress 3 outputs), and 27 and 21 in columns 1 and 2.

Where the top's cells sit
~~~~~~~~~~~~~~~~~~~~~~~~~

``top_cells.py`` gives each named register its function from its hierarchy
name, and every other cell (synthesized gates, repair buffers) the function of
the nearest register, lane pin or output port that it feeds, by a search
backwards through the top's nets. x is the cell's centre, from the west edge.
The lane columns span x 11 to 112, 122 to 223, 233 to 334 and 344 to 445 um,
the strip runs from y 189.5 um to the north edge at 229.8 um, and the east
channel lies east of x 445.3 um.

.. list-table:: The top's cells by function (``top_cells.py``)
   :header-rows: 1
   :widths: 40 12 24 24

   * - Function
     - Cells
     - x median (p10 to p90), um
     - Note
   * - Port map credits, table, steering, wide ports
     - 8,763
     - 292 to 323 (273 to 369)
     - shared by all 16 connections and 4 channels
   * - Port map egress channels 0, 1, 2, 3
     - 7,965
     - 323, 189, 333, 351
     - channel 0 from x 115 (p10), 705 cells in the channels
   * - Port map ingress channels 0, 1, 2, 3
     - 8,466
     - 186, 187, 228, 250
     - channel 3 ends at x 271 (p90)
   * - Port map ingress buffers, lanes 0 to 7
     - 14,638
     - 136, 202, 210, 213, 170, 204, 227, 230
     - lane 7's in the channel between columns 1 and 2, y 118
   * - Port map egress arbiters, lanes 0 to 7
     - 4,645
     - 143, 198, 276, 292, 139, 220, 299, 323
     -
   * - Lane counters (48 counters of 32 bits)
     - 8,497
     - 415 to 439
     - 2,714 cells in the east channel
   * - Status crossing
     - 1,906
     - 419
     - 389 cells in the east channel
   * - Configuration crossing, AHB registers
     - 1,245
     - 376, 383
     - AHB pins at the east end
   * - Clock tree
     - 705
     - 225 (133 to 393)
     -
   * - Port buffers, and cells that feed only ports or lane pins
     - 5,637
     - 191 (29 to 365), port buffers
     - follow their pins
   * - Resets, and cells that feed no register or port
     - 70 and 6
     -
     -

Of the 62,543 cells, 51,925 stand in the strip, 3,123 in the east channel and
7,495 in the channels between the lanes.

.. list-table:: Placement density along the strip (``top_cells.py``, 20 um bins; taps count as used, filler and decap as free)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Strip x (um)
     - Rows (um2)
     - Free (um2)
     - Density
   * - 0 to 100 (five bins)
     - 3,680
     - 3,602
     - 0.9% to 3.2%
   * - 100 to 120
     - 756
     - 534
     - 29.3%
   * - 120 to 260 (seven bins)
     - 5,202
     - 1,934
     - 57.5% to 69.3%
   * - 260 to 280
     - 740
     - 375
     - 49.3%
   * - 280 to 360 (four bins)
     - 2,979
     - 1,212
     - 56.6% to 62.7%
   * - 360 to 456.5 (five bins)
     - 3,551
     - 2,078
     - 28.5% to 45.2%

Why the placer crowds the east:

- Nothing holds the west. The only pins there are those of lanes 0 and 4,
  whose nets cross the top through a port buffer alone, and the 163 of
  transport channel 0. Every part of the port map talks to all 16 lane
  connections or all 4 channels, so its wire length is least near the middle
  of its loads. Channel 0's egress logic, whose beats go to all eight
  arbiters, has its median at x 323 um, and only its input registers stand
  near x 117 um.
- The east holds strong anchors. The AHB pins pull the AHB registers and the
  configuration crossing to x 376 to 383 um. The table, credits and steering
  (8,763 cells) take configuration from that crossing and serve every
  channel, at x 292 to 323 um. The 48 lane counters (8,497 cells, the largest
  group after the port map) take six event bits from each lane but are read
  32 bits wide through the status crossing to the AHB registers, so they sit
  at the east end and spill 2,714 cells into the east channel.
- Density does not push back. The placement density is 0.50, chosen in
  placement-3 over 0.35 (which spread the top over the whole strip but
  stretched the port map's own paths) and 0.62 (which packed it into the east
  half). At 0.50 the cells fit east of x 100 um, and the bins there now read
  29% to 69% after repair.
- The clock trunk follows the placement, not the other way round. The trunk
  is drawn after placement (column buffers at x 62, 173, 284 and 395 um,
  y 194 um), and each register or clock gate on the clock port hangs on the
  column whose centre is nearest. Of the top's 9,367 registers, 51 hang on
  column 0, 1,187 on column 1, 5,468 on column 2 and 2,661 on column 3.
  The registers have not moved since placement (2.2 um at most), but the
  clock gates have, by 55 um at the median and 223 um at most, and 45 of the
  76 now stand nearer another column's centre than their own. 2,896
  registers, all but one of them behind clock gates, are clocked from a
  column other than the one nearest them (``top_cells.py``).

Room over columns 0 and 1
~~~~~~~~~~~~~~~~~~~~~~~~~

The strip west of x 100 um is all but empty: 3,602 um2 of free rows at 0.9% to
3.2% density. Where the moved channels land:

.. list-table:: Free rows in the strip where the moved pins land (``top_cells.py``)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Strip x (um)
     - Rows (um2)
     - Free (um2)
     - Density
   * - 99 to 115 (channel 2)
     - 596.7
     - 492.7
     - 17.4%
   * - 80 to 100, west of it
     - 739.8
     - 715.8
     - 3.2%
   * - 210 to 226 (channel 3)
     - 596.6
     - 206.0
     - 65.5%
   * - 200 to 240, around it
     - 1,499.0
     - 572.9
     - 59.8% to 63.9%
   * - 260 to 280, nearest lower density
     - 739.8
     - 375.0
     - 49.3%

A scan flop (``SDFHx1``, 0.36 um2) for each of the 163 ports of one channel
takes about 60 um2, so channel 2's window has room at a low density, while
channel 3's already sits above the 0.50 target and would take more there.

F3. Thin margins
----------------

Skew across a lane's edge above 100 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At SS, 115 of the paths in ``crossing.txt`` have a skew above 100 ps, and at FF
none (the largest there is 71.6 ps). ``clock_margins.tcl`` traced their clocks
(latencies derated as the check uses them, early for the launch and late for
the capture of a hold check, and the reverse for setup).

.. list-table:: Skew paths above 100 ps at SS (``clock_margins.tcl``, ``clock_summary.py``)
   :header-rows: 1
   :widths: 26 26 8 12 12 12 8

   * - Launch (column)
     - Capture (column)
     - Paths
     - Skew (ps)
     - Launch (ps)
     - Capture (ps)
     - Credit
   * - lane 1 ``u_reasm_buf`` outputs (1)
     - ``g_in_slot[2]``, lane 1 slot 0 (2)
     - 49
     - 100.1 to **110.3**
     - 285.1 to 290.0
     - 389.7 to 400.4
     - 4.2
   * - lane 5 ``u_reasm_buf`` outputs (1)
     - ``g_in_slot[11]`` (2)
     - 27
     - 100.1 to 107.9
     - 283.9 to 286.8
     - 388.5 to 397.5
     - 4.2
   * - lane 0 ``u_reasm_buf`` outputs (0)
     - ``g_in_slot[0]`` (2)
     - 7
     - 100.8 to 106.3
     - 283.5 to 285.6
     - 388.5 to 394.6
     - 4.2
   * - lane 4 ``u_reasm_buf`` outputs (0)
     - ``g_in_slot[9]`` (2)
     - 7
     - 104.5 to 105.4
     - 283.3 to 283.8
     - 392.3 to 393.1
     - 4.2
   * - ``g_lane[5].u_arbiter.eg_data`` (2)
     - lane 5 ``u_lane_eg.beat_data`` (1)
     - 9
     - 100.1 to 102.9 (setup)
     - 392.5 to 395.8
     - 288.1 to 289.0
     - 4.2
   * - lane 5 ``u_reasm_buf`` outputs (1)
     - ``g_in_slot[10]`` (2)
     - 16
     - 100.1 to 101.9
     - 283.9 to 285.5
     - 389.5 to 390.8
     - 4.2

All but the nine setup paths are hold checks out of a lane, and all 115 meet
their own check by at least +118.5 ps (without uncertainty). They have one
cause: the lane is on column 0 or 1 and the top register on column 2, so the
clock paths part at the root buffer and the common-path credit is only the
root's 4.2 ps. Each side then carries its whole derate. The worst path shows
it::

    launch  clock_root_buffer > clock_half_0_buffer > clock_column_1_buffer > clkbuf_leaf_1_clock_column_1 >
            g_lane[1].u_lane: clkbuf_0_core_clk > ... > clkbuf_leaf_8_core_clk > u_reasm_buf.u_out_gate.u_icg >
            clkbuf_0__05581_                                                        285.6 early (333.0 late)
    capture clock_root_buffer > clock_half_2_buffer > clock_column_2_buffer > clkbuf_1_0_0 ... clkbuf_4_0__f >
            clkbuf_leaf_7_clock_column_2 > u_port_map.g_in_slot[2].u_buffer.u_back1_gate.u_icg >
            clkbuf_0__10361_ > clkbuf_leaf_1__10361_                                400.1 late (345.0 early)

The registers of lane 1 slot 0's ingress buffer stand at x 180 um, over column
1, but their clock gate stood at x 229 um at the placement that the trunk was
drawn on, just nearer column 2's centre, so the trunk hung it on column 2. The
gate has since moved to x 189 um beside its registers and kept column 2's
branch: five tree levels, the gate and two more levels. The lane 5 arbiter's
gate did the same, from x 326 um at placement to x 224 um. The same holds for
every capture gate of the ingress buffers in the table: in ``placed.def`` they
stand at x 229 to 249 um, just east of the midpoint between the centres of
columns 1 and 2 (228.3 um), and in ``final.def`` at x 167 to 202 um. The
lane's ``u_reasm_buf`` output registers are among the lane's earliest sinks
(the lane's own sinks spread over 81 ps early), and the ingress buffers among
the top's latest (the top's late arrivals run 359.7 to 400.4 ps). About 63 ps
of the 110.3 ps is the nominal difference and the rest is the derate of the
two unshared branches.

Ten worst flat hold paths at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Worst hold paths at FF, one per endpoint (``clock_margins.tcl``)
   :header-rows: 1
   :widths: 8 40 12 12 10 10 8

   * - Slack
     - Path (clock column, gate)
     - Launch (ps)
     - Capture (ps)
     - Credit
     - Data (ps)
     - Skew
   * - +6.3
     - ``g_eg_channel[3].u_channel.beat_data[52]`` to ``beat_data[40]/SI``
       (column 2, both on leaf ``clkbuf_leaf_1__10327_`` behind
       ``u_beat_gate``)
     - 218.5
     - 250.7
     - 32.0
     - 23.4
     - 0.2
   * - +7.3
     - ``g_eg_channel[1].u_channel.beat_data[45]`` to ``beat_data[35]/SI``
       (column 2, two leaves of ``u_beat_gate``)
     - 216.0
     - 248.2
     - 29.1
     - 24.9
     - 3.1
   * - +7.5 (eight)
     - lane 0 to 7 ``u_pcs_rx.u_rs_dec.s0[3]`` to
       ``u_pcs_rx.g_entry[4].entry[115]/SI`` (the lane's column, from
       ``u_syndrome_gate`` to ``u_entry_gate``)
     - 186.9 to 198.9
     - 215.5 to 229.1
     - 15.7 to 17.3
     - 35.3
     - 12.8 to 12.9

All ten are scan links, a flop's output to the next flop's scan input, in
functional mode. None passes an SRAM, a port or a lane's edge. The top's two
have no skew to speak of, and the lane's paths cross from one clock gate's
branch to a deeper one. Their slack sits where hold repair stopped, which aims
at 6 ps (``HOLD_SLACK_MARGIN`` 6 at both levels), so the figure is the repair's
margin rather than a fault of the tree. At FF, 597 endpoints have less than
10 ps of hold slack and 16,112 less than 20 ps. At SS none has less than
10 ps.

What the frozen tree leaves for the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The strip over columns 0 and 1 (west of x 228.3 um) holds 19 ungated leaves
and 214 gated ones. A gated leaf serves the registers of its own clock
enable, so a new flop takes an ungated leaf. No leaf of the top stands west of
x 106 um.

.. list-table:: Ungated leaves in the strip over columns 0 and 1 (``clock_summary.py``; latency of the leaf's registers, early and late, ps; worst slack at those registers)
   :header-rows: 1
   :widths: 26 9 9 6 13 13 8 8

   * - Leaf (cell)
     - x (um)
     - y (um)
     - Regs
     - SS
     - FF
     - Setup SS
     - Hold FF
   * - ``clkbuf_leaf_3_clock_column_0`` (BUFx4)
     - 106.4
     - 223.7
     - 10
     - 328.0 / 372.8
     - 213.6 / 241.3
     - +24.5
     - +12.2
   * - ``clkbuf_leaf_5_clock_column_0`` (BUFx4)
     - 109.9
     - 226.1
     - 12
     - 318.8 / 363.1
     - 207.8 / 235.6
     - +27.8
     - +18.1
   * - ``clkbuf_leaf_2_clock_column_0`` (BUFx6f)
     - 110.1
     - 214.5
     - 6
     - 321.0 / 364.4
     - 208.9 / 236.2
     - +33.0
     - +21.6
   * - ``clkbuf_leaf_4_clock_column_0`` (BUFx4)
     - 112.0
     - 224.0
     - 11
     - 318.5 / 362.3
     - 207.6 / 234.9
     - +23.5
     - +19.6
   * - ``clkbuf_leaf_6_clock_column_0`` (BUFx4)
     - 115.3
     - 226.4
     - 12
     - 319.2 / 363.0
     - 208.0 / 235.3
     - +30.6
     - +18.5
   * - ``clkbuf_leaf_10_clock_column_1`` (BUFx6f)
     - 120.9
     - 226.4
     - 16
     - 314.8 / 363.0
     - 209.3 / 239.7
     - +38.0
     - +21.1
   * - ``clkbuf_leaf_11_clock_column_1`` (BUFx16f)
     - 128.2
     - 216.4
     - 3
     - 314.6 / 361.5
     - 210.1 / 240.0
     - +36.4
     - +16.3
   * - ``clkbuf_leaf_12_clock_column_1`` (BUFx16f)
     - 137.6
     - 226.1
     - 11
     - 314.1 / 360.7
     - 209.5 / 239.0
     - +19.5
     - +16.4
   * - ``clkbuf_leaf_20_clock_column_1`` (BUFx6f)
     - 146.2
     - 225.3
     - 16
     - 315.0 / 361.1
     - 209.4 / 238.8
     - +19.2
     - +19.0
   * - ``clkbuf_leaf_21_clock_column_1`` (BUFx4)
     - 149.0
     - 222.6
     - 17
     - 326.2 / 374.5
     - 216.4 / 246.9
     - +16.5
     - +9.1
   * - ``clkbuf_leaf_22_clock_column_1`` (BUFx6f)
     - 151.1
     - 225.6
     - 17
     - 314.9 / 361.1
     - 209.3 / 238.8
     - +21.5
     - +18.6
   * - ``clkbuf_leaf_23_clock_column_1`` (BUFx6f)
     - 160.7
     - 225.6
     - 10
     - 314.8 / 360.4
     - 209.2 / 238.4
     - +46.7
     - +18.5
   * - ``clkbuf_leaf_13_clock_column_1`` (BUFx24)
     - 180.4
     - 191.8
     - 1
     - 317.1 / 364.3
     - 209.6 / 239.4
     - +107.7
     - +70.5
   * - ``clkbuf_leaf_16_clock_column_1`` (BUFx4)
     - 192.3
     - 226.7
     - 10
     - 323.4 / 370.5
     - 211.1 / 241.0
     - +32.1
     - +12.1
   * - ``clkbuf_leaf_18_clock_column_1`` (BUFx4)
     - 213.5
     - 226.1
     - 10
     - 323.8 / 370.3
     - 211.6 / 241.1
     - +25.7
     - +15.3
   * - ``clkbuf_leaf_14_clock_column_1`` (BUFx16f)
     - 216.0
     - 192.1
     - 10
     - 317.4 / 365.9
     - 210.4 / 241.3
     - +52.4
     - +7.9
   * - ``clkbuf_leaf_19_clock_column_1`` (BUFx4)
     - 223.9
     - 226.7
     - 14
     - 325.3 / 372.6
     - 213.1 / 243.1
     - +32.0
     - +20.8
   * - ``clkbuf_leaf_17_clock_column_1`` (BUFx4)
     - 224.1
     - 221.0
     - 12
     - 326.3 / 373.9
     - 213.8 / 244.3
     - +34.0
     - +13.5
   * - ``clkbuf_leaf_15_clock_column_1`` (BUFx4)
     - 227.4
     - 195.3
     - 12
     - 328.6 / 376.5
     - 215.6 / 246.3
     - +11.7
     - +12.4

The SS and FF columns give the earliest early and the latest late arrival at
the leaf's registers. The five column 0 leaves (x 106 to 115 um, 3 to 15 um
below the edge) stand where channel 2's pins land and clock 6 to 12 registers
of ingress channel 0 each. The column 1 leaves 17, 18 and 19 (x 213 to 224 um,
y 221 to 227 um) stand where channel 3's pins land. For comparison, the
registers now on the moved channels are on columns 2 and 3, at medians of 326
to 330 ps early and 377 to 382 ps late at SS, and 215 to 218 ps and 246 to
252 ps at FF, and the port budgets count from a register at 324.3 / 375.6 ps
(SS). So these leaves give new flops much the latency of the registers they
would serve. The largest leaf of the top clocks 64 registers, against 6 to 17
on these.

Headroom left:

- Skew across a lane's edge: 9.7 ps at SS (110.3 of 120 ps, out of lane 1),
  17.1 ps for setup into a lane (102.9 ps), and 48.4 ps at FF (71.6 ps).
  New flops on these leaves that talk only to the top's own registers do not
  enter that check.
- Hold: +6.3 ps flat at FF (+6.2 ps in signoff-3), with 597 endpoints under
  10 ps.
- Between a new flop on a column 0 or 1 leaf and the channel 2 and 3
  registers on columns 2 and 3, the clock paths share only the root buffer
  (credit 4.2 ps at SS, 2.0 ps at FF). By the medians above, and so as an
  estimate rather than a timed path, a hold check from such a flop into an
  egress channel 2 register sees about 246.3 - 207.6 - 2.0 = 37 ps of skew at
  FF, and a setup check from a channel 3 register into such a flop loses about
  377.0 - 318.5 - 4.2 = 54 ps at SS.

No fix was made or tried.

Not checked
-----------

- No sign-off run was started, and the port paths were timed flat, not as
  sign-off times the top against the lane's views. The flat port slacks agree
  with signoff-3's flat figure (+6.4 ps worst setup).
- Only setup was timed on the port paths, only at SS, and only the worst path
  of each port. Hold of the port paths was not listed.
- The routed length is that of the whole nets on a path, so a net with many
  loads counts in full.
- Function of an unnamed cell is taken from the nearest register, lane pin or
  port that it feeds, not from the RTL.
- What adding a flop does to a leaf's latency was not measured, and the skew
  between new flops and the channel registers is the estimate above.
- Which step moved the clock gates after the trunk was drawn was not traced.
  Only the placed and the final DEF were compared.
- Shift mode and the typical corner were not looked at.
