Galangal-SAS integration notes
==============================

The block ``sas_link`` is delivered as a hardened macro with its eight lane
partitions (``sas_lane``) merged into its GDS. It sits in a die corner with
every signal pin on its north edge, and it takes its supplies from the chip's
bumps on its M9 straps. These notes give what chip integration needs beyond the
interface specification.

Revisions
---------

Two revisions of the top ship side by side, with the same lanes, outline,
clock tree and logic, because the transport neighbour's revised floorplan
awaits its owner's approval.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Base revision
     - ECO revision
   * - When it is taken
     - With the transport neighbour's present floorplan
     - Once the neighbour's revised floorplan is approved
   * - Transport budgets
     - 285 ps of the core period, input and output, every ``tp_*`` port
     - 370 ps, input and output, every ``tp_*`` port
   * - Pins of transport channels 2 and 3
     - ``egress2`` and ``ingress2`` at x 249.036 to 264.588 um,
       ``egress3`` and ``ingress3`` at x 360.108 to 375.660 um
     - Moved 153.024 um west, same order: x 96.012 to 111.564 um and
       207.084 to 222.636 um. Every other pin is where the base has it
   * - Pin order file
     - ``constraints/sas_link.pins.csv``
     - ``constraints/sas_link_eco.pins.csv``
   * - Functional constraints
     - ``constraints/sas_link.func.sdc``
     - ``constraints/sas_link_eco.func.sdc``; shift mode as the base
   * - Layout
     - ``make gds-top``
     - ``make eco-top``, a script on the routed base top
   * - Sign-off configuration
     - ``signoff/sas_link.toml``
     - ``signoff/sas_link_eco.toml`` (``sas_link-eco``)
   * - Status
     - Lane and top signed off (SIGNOFF PASS)
     - Signed off (SIGNOFF PASS)

Both revisions are laid out from the RTL of commit ``c27fff8`` and the layout
scripts of ``3a214fa`` (run record "Clock skew across the hierarchy and the
lane's SRAM clocks"). The base top is laid out with 370 ps on its transport
ports, the ECO revision's budget, and signed off at 285 ps.

The ECO revision's sign-off meets the 370 ps budget at every transport port,
inputs and outputs, at SS, TT and FF, and so does flat timing at SS. Every
moved input has its port buffer within 20 um of its pin.

A connection's channel or width change holds ``tp_eg{c}_ready`` low on all
four channels for three cycles when it is applied, and the transport should
send nothing of the connection from its request of the change until
``CONN_STATUS`` shows it (interface specification, "Disabled connections").

The lane is the same layout in both revisions, and its views and sign-off
serve both. Along the edge the transport groups of the ECO revision run 0, 2,
1, 3 from west to east, since a move of about 150 um takes channel 2 past
channel 1's pins.

Hand-off
--------

The files of a revision are gathered in ``build/handoff/REVISION/`` by ``make
handoff-base`` for the base revision and ``make handoff-eco`` for the ECO
revision, or ``make handoff`` for both. The target builds whatever is
missing or older than its sources, but it runs no sign-off, so the reports of
``make signoff`` must already stand in ``build/signoff/``. It writes
``manifest.sha256`` last, with the SHA-256 of every file in the folder.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Folder
     - Files
   * - ``gds/``
     - ``sas_link.gds``, in which every lane copy holds the lane's own GDS
   * - ``netlist/``
     - ``sas_link.v`` (lanes as instances of ``sas_lane``), ``sas_lane.v``
   * - ``lef/``
     - ``sas_link.lef``, ``sas_lane.lef``
   * - ``lib/``
     - ``sas_link_{slow,typical,fast}.lib`` and the lane's, each corner
       written in a session of its own
   * - ``spef/``
     - ``sas_link_{slow,typical,fast}.spef`` for the top's own nets and
       ``sas_lane_{slow,typical,fast}.spef`` for each lane copy, read under
       its instance
   * - ``sdc/``
     - ``sas_link.func.sdc``, ``sas_link.shift.sdc`` and the lane's, which
       source no other file
   * - ``pins/``
     - ``sas_link.pins.csv``, ``sas_lane.pins.csv``
   * - ``power/``
     - ``sas_link.feed.toml``, the supply feed points
   * - ``reports/``
     - for each level, the sign-off's ``report.json``, its timing reports
       (``timing/MODE/CORNER/*.rpt``) and its IR reports (``ir/VDD.log``,
       ``ir/VSS.log`` and the voltage at every cell pin)

The committed constraints count the port budgets from the mean clock arrival
at the registers, through ``at_mean_arrival`` of the sign-off installation,
which chip integration does not have. The hand-off SDC of each mode names
instead the register that it chose on the routed level, as ``-reference_pin``
of every port delay. It is written with all three corners loaded, where
``at_mean_arrival`` takes the register nearest the mean at all of them
together. The sign-off times each corner in a session of its own and may take
another register there, but on the base layout the chosen one lies within
0.3 ps of every corner's own mean (run handoff-1). Times are in ps and loads
in fF. Before it is handed off, the SDC is read in a fresh session on the same
layout, and its worst setup and hold slack at each corner, its constrained
ports and the slack at each of them must agree with those of the committed
SDC to within 0.1 ps.

The reports are copied only from sign-off runs that read exactly the DEF and
GDS handed off, and the top's run exactly the lane's GDS and abstract. The
hand-off folders of the present layouts were built from their whole runs,
and their standalone SDCs agreed within 0.1 ps at every port and corner, for
both modes of the lane and of both revisions (run record "Clock skew across
the hierarchy and the lane's SRAM clocks").

Pins and neighbours
-------------------

All signal pins are on M5 on the north edge, on every other track, in the
order of the pin order file: for each lane column ``c`` the SerDes ports of
lane ``c`` and of lane ``c+4``, then transport channel ``c`` egress and
ingress. ``core_clk``, the resets and the scan ports are at the middle of the
edge, and the AHB-Lite port with ``fab_clk`` at the east end. The free track
beside every pin leaves room for a moved bus.

Every switching port has a buffer inside the block. The timing views assume
the port budgets of the specification: 250 ps of the core clock period for the
SerDes ports, 285 ps for the transport channels (370 ps in the ECO revision)
and 1.25 ns of the fabric clock period for AHB-Lite, on both inputs and
outputs.

Clocks and resets
-----------------

``core_clk`` (709 ps) enters at the middle of the north edge and ``fab_clk``
(2.5 ns) at the east end. The two are asynchronous. Inside the block the core
clock tree is balanced across the hierarchy to within 120 ps. The insertion
delay that the chip's tree must balance against is in the timing views.
``core_rst_n`` and ``fab_rst_n`` are asynchronous to assert and are released
through synchronizers inside the block. In scan shift (100 MHz) every clock
runs at 10 ns, ``scan_en`` is high and the scan chains run from ``scan_in``
to ``scan_out``.

Power
-----

The block has one supply pair, VDD and VSS, on an M8 and M9 mesh. M9 has
2 um straps, VDD and VSS in turn every 3 um; M8 has a band of four 0.48 um
straps for each rail, VDD and VSS bands in turn every 3.04 um. The M9 straps
are the block's supply pins. The chip must feed each rail from bumps on a 40 um grid, in rows 40 um
apart that hold VDD and VSS in turn every 20 um, with the first VDD bump at
(20, 20) um from the block's south-west corner and the first VSS bump at
(40, 20) um. Both rails then have 66 bumps over the block. Each bump
reaches the M9 straps of its rail under a pad of 16 um. The sign-off IR
analysis feeds the mesh at exactly these points, listed in
``signoff/sas_link.feed.toml``, which ``scripts/feed_points.py`` writes from
the routed layout (``make feed-points``).

The 2% static drop limit is shared between the levels: 1.5% for the top's
mesh and 0.5% inside a lane. The lanes take their supply through their M5
straps, which the top's M8 bands reach with via stacks every 6.08 um.
