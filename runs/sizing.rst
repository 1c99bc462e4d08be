Sizing from the first synthesis
===============================

The plan estimated a lane at about 34,000 cells and the top at about 28,000 of
its own, so that eight lanes and the top come to about 300,000. ``LANES`` was to
be set after the first synthesis so that ``LANES`` lanes plus the top come
nearest 300,000 cells, within the accepted 5 to 8.

Counts from the synthesis of the full RTL (``make synth-lane synth-top``, the
netlists that placement then takes), with every register kept and the lanes as
black boxes at the top:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Cells
     - Registers
     - Plan
   * - ``sas_lane``
     - 18,425
     - 5,313
     - 34,000
   * - ``sas_link``, own cells
     - 35,970
     - 9,626
     - 28,000

With ``LANES`` = 8 the block has 8 x 18,425 + 35,970 = 183,370 synthesized
cells and 32 SRAMs. With 5, 6 or 7 lanes it would have 128,095, 146,520 or
164,945. Eight is nearest 300,000, so ``LANES`` stays at 8, the top of the
accepted range.

The count is far from the plan's in both directions, and nothing was added or
removed to move it:

- A lane is 46% smaller than planned. The PCS came to about 9,700 cells once
  its wide register banks moved behind clock gates (about 3,000 enable
  multiplexers fewer), and the packet layer keeps its buffers in the four SRAMs.
- The top is 28% larger than planned. The port map alone is about 26,000
  cells: its ingress buffers (three 68-bit entries for each of the 16
  lane slots), the egress input buffers and per-lane arbiters, and the credit
  tracking for 16 connections on four channels.

After placement, with taps, tie cells and repair buffers, a lane holds 21,099
cells and the top 53,875 of its own, about 222,700 in all.
