IR drop of both levels (ir-1)
=============================

Static drop missed at both levels in the last whole sign-off runs: the lane
at 0.513% on VSS against its 0.5%, and the top at 5.11% on VDD against its
1.5%, with the top fed over the whole length of every M9 strap. Each run here
is ``signoff run CONFIG --only power,ir`` on a routed layout (with routing and
slack where the layout was new), from a work tree of the flow at the time.

Lane
----

The worst node was a clock leaf buffer and an SRAM clock buffer at the east
end of a row in the receive SRAMs' channel, at (40.5, 32.9) um:

::

    ['clkbuf_leaf_27_core_clk', 'VSS', 'M1', '40.5000', '32.9400', '0.003593']
    ['sram_clock_buffer_1',     'VSS', 'M1', '40.5000', '32.9400', '0.003593']

The row ended at 41.5 um, 2 um past the last VSS strap at 39.3 um, and the
next strap stood over the SRAM's halo. The rails are 18 nm wide, so the drop
at the row end grew with every micron of rail. The strap offset and the SRAM
pairs were then set together: the pairs stand 12 strap pitches (32.4 um)
apart, and the grid script finds the offset from the SRAMs' places so that a
VDD and a VSS strap stand 0.09 to 0.14 um inside both ends of both channels'
rows. It stops if any channel end lies outside 0.05 to 0.5 um.

The first try also centred the pairs anew, which moved the west pair 0.24 um,
and the router then left three spacing faults on M4 at that pair's lowest read
data pin (``rdata_out[8]``, beside the SRAM's VDD rail). With the west pair in
its old place and only the east pair moved, the lane routed clean.

Top
---

Two causes stood out once the lanes' power was counted (the top's own run
counts it only from a whole lane run, so these runs gave each lane its 46.0 mW
by hand).

- A lane's SRAMs draw most of its current through its M5 straps, which met
  the top's M8 straps of their rail only every 20 um. The top's mesh now has
  2 um straps (the widest the rules allow) on M8 and M9, VDD and VSS in turn
  every 3 um, with full via stacks onto the lanes' straps and two rows of cuts
  onto the top's own M5 straps, to leave the strip's M6 and M7 tracks free.
- The top's own worst node was a row end in a channel between lanes, 4.5 um
  past its last M5 strap, under a clock buffer
  (``clkbuf_3_0_0_clock_column_2`` at 231.6, 187.7 um). The top's M5 straps
  now divide the lane pitch into 41, so that straps stand 0.14 to 0.39 um
  inside every channel row end, and 0.8 and 1.0 um from the die's edges.

The feed points are the bumps of the integration notes, 40 um apart for each
rail, each fed over its 16 um pad (``scripts/feed_points.py``). The first grid
of bumps was staggered, which left VSS with 55 bumps to VDD's 66 and a drop of
1.80% at the rear lanes, which the south row of VDD bumps alone reached. The
bumps of both rails now stand in the same rows, VDD and VSS in turn.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Layout
     - VDD
     - VSS
     - Worst node
   * - Lane, old grid
     - under 0.5%
     - 0.513%
     - channel row end, clock buffers
   * - Lane, straps at the channel ends
     - 0.24%
     - 0.24%
     - 
   * - Top, old grid, top's own power only (22 mW)
     - 1.13%
     - not run
     - strip, 12 um north of the last M8 strap
   * - Top, 3 um mesh, old M5 straps, lanes at 46.0 mW (390 mW)
     - 1.21%
     - 1.80%
     - lane nodes; top's own: channel row end at 7.4 mV
   * - Top, 3 um mesh, aligned M5 straps (390 mW)
     - 1.21%
     - see the whole run
     - lane nodes; top's own: 4.1 mV

The top with the aligned straps missed setup by 3.8 ps at SS in that run
(``g_lane[4].u_lane/in_data[46]`` to ``u_port_map.g_in_slot[8]``), with the
repair after detailed routing aimed at zero slack; the flow now aims it 5 ps
above zero. The figures of the final layouts are those of the whole runs in
``runs/signoff.csv``.
