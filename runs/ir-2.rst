Top's VSS drop and the M8 straps' phase (ir-2)
==============================================

The top's whole run read a static drop of 1.63% (11.4 mV) on VSS against its
1.5%, at the four rear lanes, where VDD read 1.21%. This run found the cause,
and a grid that passes, but the layout built on that grid missed setup by
27 to 36 ps. The grid was therefore not kept, and the miss stays listed.

Cause
-----

The drop analysis draws a lane's whole current from its M5 straps, which are
its supply pins, along the lane's middle row. Every large current in the
analysis's current report of the whole run flowed there. For VDD, the largest
currents ran on the M8 strap over the rear lanes' middle, at y = 53.0 to
54.0 um. For VSS they ran on M5 pieces from y = 53.33 to 55.14 um, about 0.92 mA
each, and then on the next VSS strap on M8. The M8 straps stood every 3 um from
the core's edge, VDD and VSS in turn. The rear lanes' middle, at y = 53.32 um,
lay 0.24 um inside a VDD strap and 1.76 um from the nearest VSS strap. The
front lanes' middle, at y = 147.55 um, fell in the 1 um gap between a VSS and a
VDD strap, and their VSS read 9.2 mV. All four rear lanes read 11.1 to 11.4 mV.
The bumps were ruled out: lanes 6 and 7 have more VSS bumps over them than VDD
bumps, and read the same as lanes 4 and 5.

Grid tried
----------

The M8 straps stepped by 1/31 of the distance between the two rows' middles
(3.040 um, against the 3.0 um that 2 um straps with their 1 um spacing need),
with a gap between a VDD and a VSS strap centred on both middles. A rule added
to the floorplan check failed the old layout on lanes 4 to 7 (1.75 um), and
passed the new one. The grid builder dropped 480 of the lanes' M5 to M8 via
stacks where an M8 strap only partly covers the end of a lane's strap. The
rest of the flow was unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Straps every 3.0 um (kept)
     - Straps every 3.04 um (tried)
   * - Drop, VDD (``--only power,ir``)
     - 1.21%
     - 1.34% (9.4 mV, lane 3)
   * - Drop, VSS
     - **1.63%** (11.4 mV, lane 4)
     - 1.31% (9.2 mV, lane 4)
   * - Setup after the routed repair (flow)
     - -0.1 ps
     - -35.6 ps
   * - Setup, flat timing at SS, before the ECO
     - -1.9 ps
     - -35.6 ps
   * - Top's own setup after the ECO (eco-1)
     - +8.0 ps
     - -27.3 ps, no cell left to swap
   * - Core clock, top's registers, mean latency after the tree
     - 375.2 ps
     - 422.6 ps
   * - Core clock at the lanes' clock pins after the tree
     - 156 to 175 ps
     - 179 to 194 ps

The grid changed the placement from global placement on, through the via
stacks that the placer's routability model sees, and the tree builder then
drew a different tree. It buffered the root net ahead of a copy of the
trunk's root buffer, and the top's registers came out 47 ps later on average
while the lanes' clock pins came only about 20 ps later. The worst paths were
the scan inputs that run from the north edge straight to the rear lanes'
scan inputs (``scan_in[8]`` to lane 4's ``scan_in[0]``, and lane 7's first
scan flop in flat timing). Their input budget counts from the top's reference
register, so the later registers took 57 ps off them, while their own wire and
buffer delay was the same as before (221 ps against 222 ps). All the cells on
them are SLVT already, so the ECO could not help.

Two builds of the old grid from the same checkout gave the same tree, to the
buffer count. So the miss is the grid change, not the tree builder's chance.

What would close both
---------------------

The trunk is drawn by ``flow/sas_link/cts.tcl``, but the tree builder is still
free to buffer the trunk's own nets again. Building the tree below the column
nets alone (``clock_tree_synthesis -clk_nets``) would keep the trunk's depth
fixed whatever the placement. It would also leave the clock gates' branches
unbalanced unless each gated net were listed. That change touches every
timing figure of the top and has not been made. Until then the top keeps the
grid with straps every 3 um, and ``sas_link:ir:drop/VSS`` stays open.

Runs: the top built from this checkout with the grid change alone, through
the ECO stage (``make gds-top``). ``signoff run signoff/sas_link.toml --only
power,ir`` on that layout took 22 minutes. The tree figures come from a
session that timed the database after the tree, at SS, with placement
parasitics.
