I/O ECO revision of the top, fourth attempt (eco-3)
===================================================

The third attempt (eco-2) left flat setup at -97.7 ps on 191 transport ports.
Its worst paths were read stage by stage on the routed ECO layout
(``build/sas_link_eco/measure/eco_3_apply``, flat at SS), and three causes were
found and fixed in the ECO script. The steps, the base and the constraints are
those of eco-2; every figure below is flat timing at SS of the step's
database, as in eco-2 (``eco/port_paths.tcl``).

Causes found
------------

- Repeaters on outputs. A repeater chain ran from the driver of a port cell's
  net to the middle of all its loads. Where the driver also fed logic beside
  it, that middle lay half way, and the port cell was left at the end of an
  unbuffered wire of 110 to 125 um: ``tp_in2_conn[0]`` took 170 ps in its
  BUFx2 port cell and the wire before it. On an output, the chain now runs from
  the driver to the port cell and drives the port cell alone
  (``insert_buffer -load_pins``); inputs keep the line to the middle of their
  loads. This gives 479 repeaters on the 326 nets, where eco-2 had 402.
- Registers kept their threshold. The port registers launch through
  ``SDFHx1`` RVT at 95 to 130 ps from clock to output at SS. A register may
  now take its SLVT twin, which keeps its outline and pins, and only that; a
  probe on the eco-2 layout that swapped the registers of the failing port
  paths gained 32 ps on outputs. The twin launches sooner, and the hold guard
  took 12 to 18 of them back: each such register's scan link to the next
  register's scan input fell below the 6 ps margin at FF (down to -3.3 ps).
  Such a twin is now applied again with a ``BUFx2`` RVT buffer ahead of that
  scan input, as long as only scan inputs fall below the margin.
- The flat chooser read its paths backwards. The timer lists a path's pins
  from the endpoint back to the startpoint, and the chooser took each pin two
  places further down that list as the end of a stage. Its stage delays were
  thus negative for every cell but the one at the path's start, and it tried
  the three cells nearest the start, never the port cells at the end of an
  output path. A register's clock pin also counted its falling edge, half a
  period later. The stages now run from start to end, the clock pin counts its
  rising edge, and the chooser tries the eight slowest stages of a path: the
  slowest are often large buffers before long wires, which no option speeds.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 40 14 12 16 14

   * - Step
     - Worst setup
     - Failing ports
     - Total of misses
     - Worst hold
   * - eco-2, kept
     - -97.7 ps
     - 191
     - -6.61 ns
     - +28.6 ps
   * - Port cells under the pins, 479 repeaters (``eco_1_move``)
     - -219.5 ps
     - 410
     - -32.78 ns
     - +41.6 ps
   * - Sizes and swaps by repair (``eco_2_size``)
     - -95.9 ps
     - 406
     - -18.78 ns
     - +41.7 ps
   * - Flat chooser as in eco-2, register twins allowed (``eco_3_apply``)
     - -70.7 ps
     - 142
     - -3.20 ns
     - +32.0 ps
   * - Stages read from start to end
     - -62.5 ps
     - 45
     - -0.72 ns
     - +32.5 ps
   * - Register twins with buffers ahead of scan inputs
     - -60.6 ps
     - 35
     - -0.55 ns
     - +32.6 ps
   * - Eight stages a path (kept, commit ``c7ed3cf``)
     - -62.8 ps
     - 13
     - -0.24 ns
     - +25.3 ps

The kept layout by channel:

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 12 18 18

   * - Channel, direction
     - Ports
     - Worst setup
     - Failing
     - Total
     - Worst hold
   * - 0 in
     - 73
     - -20.0
     - 5
     - -51.6
     - +31.4
   * - 0 out
     - 90
     - +6.7
     - 0
     - 0
     - +76.0
   * - 1 in
     - 73
     - -9.2
     - 2
     - -17.3
     - +25.3
   * - 1 out
     - 90
     - +12.4
     - 0
     - 0
     - +69.8
   * - 2 in
     - 73
     - -62.8
     - 4
     - -105.7
     - +75.5
   * - 2 out
     - 90
     - -9.0
     - 1
     - -9.0
     - +110.3
   * - 3 in
     - 73
     - -54.9
     - 1
     - -54.9
     - +52.3
   * - 3 out
     - 90
     - +8.3
     - 0
     - 0
     - +130.4

Slack in ps, flat at SS.

What is left
------------

Thirteen ports miss, twelve of them inputs. Each of these twelve inputs
already missed on the routed base at 370 ps, where no pin had moved
(``eco_0_base``): the limit is the channels' logic against the new budget, on
channels 0 and 1 as on 2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Port
     - ECO
     - Base at 370 ps
     - Far end
   * - ``tp_in2_ready``
     - -62.8
     - -58.1
     - ``g_in_channel[2]`` ``tp_sof``
   * - ``tp_eg3_valid``
     - -54.9
     - -27.0
     - ``g_eg_channel[3]`` data clock gate, enable
   * - ``tp_eg2_valid``
     - -31.3
     - -29.7
     - ``g_eg_channel[2]`` data clock gate, enable
   * - ``tp_eg0_conn[3]``
     - -20.0
     - -48.9
     - ``g_eg_channel[0]`` ``entry0[3]``
   * - ``tp_eg0_conn[0]``
     - -12.1
     - -45.4
     - ``g_eg_channel[0]`` ``entry1[0]``
   * - ``tp_eg2_eof``
     - -11.0
     - -31.7
     - ``g_eg_channel[2]`` ``entry0[5]``
   * - ``tp_in1_ready``
     - -9.2
     - -60.4
     - ``g_in_channel[1]`` ``count[1]``
   * - ``tp_eg2_credit[14]``
     - -9.0
     - +19.6
     - ``u_credit`` ``tp_eg_credit[46]``
   * - ``tp_eg1_valid``
     - -8.1
     - -36.8
     - ``g_eg_channel[1]`` ``tp_ready``
   * - ``tp_eg0_conn[1]``
     - -8.0
     - -35.9
     - ``g_eg_channel[0]`` ``entry1[1]``
   * - ``tp_eg0_valid``
     - -7.1
     - -56.5
     - ``g_eg_channel[0]`` ``tp_ready``
   * - ``tp_in0_ready``
     - -4.5
     - -50.3
     - ``g_in_channel[0]`` ``tp_conn[3]``
   * - ``tp_eg2_sof``
     - -0.6
     - -21.6
     - ``g_eg_channel[2]`` ``entry0[4]``

- ``tp_eg{2,3}_valid`` end on the enable of the egress data registers' clock
  gates. The gate sits high in the frozen tree, so its clock arrives about
  115 ps before the reference register's, and the gate's setup is 66 ps: the
  enable has about 135 ps from the pin, of which the 150 um of wire and its
  repeaters take about 110 ps, and the enable's two AND gates and a buffer
  about 85 ps. Only moving the
  gate down the tree, or an enable that does not pass the gate, would close
  it; the tree is frozen.
- ``tp_in2_ready`` drives the ingress channel's ``advance`` into about seven
  levels of logic to ``tp_sof``, ``tp_eof``, ``tp_half``, ``tp_err``,
  ``count`` and the valid copies, whose clocks arrive about 52 ps before the
  reference register's. Synthesis built that logic with ``tp_ready`` deep in
  it; a functional patch that puts ``tp_ready`` last in each register's next
  state (equivalent, and proved against the frozen RTL) would close it, and
  is not done.
- The others lie within 20 ps, on port paths that sizes and swaps have run
  out on.

Cells
-----

Against the routed base (``eco/write_frozen.py``): 488 cells added (479
repeaters, 8 buffers ahead of scan inputs, and one hold buffer that the
sizing repair added), 1,150 moved (the 326 port cells and the cells that grew
and were legalized), none removed: 1,638 of the 1,876 allowed. The SLVT share
is 21.0% (``make slvt-eco``), against at most 35%.
