Scan chains that end on reset flops
===================================

Both levels were routed again with every scan chain ending on a flop that
reset sets, so that ``scan_out`` is known after reset in functional mode.

Cause
-----

The chains were stitched by place alone, so each ended on whatever flop lay
last on its loop. The four-state check after reset found ``scan_out``
unknown at both levels:

::

    sas_lane  FAIL scan_out (control): unknown in 1501 of 3000 cycles, first in cycle 0 (1 bits)
    sas_link  FAIL scan_out (control): unknown in 3000 of 3000 cycles, first in cycle 0 (10 bits)

Lane chain 0 ended on ``u_pcs_rx.g_entry[5].entry[17]``, a register of the
receive datapath without a reset, and the top's two chains on
``u_port_map.g_in_slot[11].u_buffer.back0[55]`` and ``u_cfg_cross.hold[25]``,
also without one. At the top the eight lanes' chain 0 and the top's own two
chains gave the 10 unknown bits. Lane chain 1 happened to end on a register
that is known in reset.

Fix
---

The stitcher now asks the timing engine which flops reset sets. It holds
the level's reset ports at their active level (``rst_n`` in the lane,
``core_rst_n`` and ``fab_rst_n`` at the top) and ``scan_en`` at 0, and
reads the constants that propagate through the logic. A flop counts when its
D input is constant behind clock gates whose enable is held at 1, or when its
asynchronous set or clear pin is active. The flops of the reset network (the
synchronizers and the registered copies of the reset tree, which read
nothing but the reset) pass their value on, one clock edge a round. Other
flops do not, because a register that loads reset-held values during reset
can load unknown ones once it is released. At the lane this finds the 561
registers with a synchronous reset, six of which are constant registers. When
every known flop is allowed to pass its value on, 728 flops are found, the
same count that synthesis's own reset check gives for the lane netlist after
16 cycles of reset, which cross-checks the propagation.

Each chain keeps its order by place, and one flop moves to its end: the flop
that reset sets whose move adds the least wire, taking out its old hop and
adding the hop to ``scan_out``. Port registers are left out, since their
outputs have budgets of their own. The first try allowed them, and the lane's
chain 1 then ended on ``u_reasm_buf.in_half``.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Chain
     - Last flop before
     - Last flop after
   * - lane 0
     - ``u_pcs_rx.g_entry[5].entry[17]``, 21.6 um from ``scan_out``
     - ``u_pcs_rx.u_lock.good_count[4]``, 9.8 um
   * - lane 1
     - ``u_link_ctrl.ctrl_header[16]``, 51.0 um
     - ``u_pcs_rx.restart_hold``, 20.2 um
   * - top 16
     - ``u_port_map.g_in_slot[11].u_buffer.back0[55]``, 78.9 um
     - ``u_port_map.u_credit.returned[10]``, 73.1 um
   * - top 17
     - ``u_cfg_cross.hold[25]``, 150.7 um
     - ``u_ahb_regs.reg_conn_width[6]``, 153.6 um

Two more faults showed on the way:

- The repair after placement put a ``CKINVDCx20`` on an SI net of the lane,
  and the chain trace, which knew inverters only as ``INV*``, stopped there.
  The scan shift check failed (``chain 1 is open after step 2282``). The
  trace now follows ``CKINV*`` cells too.
- With the first try's lanes, the top's repair after detailed routing ended
  at +0.4 ps on its own extraction, and sign-off measured -0.8 ps from lane 6
  ``in_data[42]`` to ``u_port_map.g_in_slot[12].u_buffer.head_entry[42]``.
  That repair now aims 5 ps above zero.

The first try also left 4 router faults on M4 at a clock pin of
``u_replay_buf.u_sram0`` (``sram_clock_2`` against VDD). The lane of the
second try routed clean, and the spot was not studied further.

Results
-------

The layouts before are those of the main line at the same RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Before
     - After
   * - ``make xcheck-lane``
     - 18 passed, 1 failed
     - 19 passed, 0 failed
   * - ``make xcheck-top``
     - 40 passed, 1 failed
     - 41 passed, 0 failed
   * - ``make scan-lane``, ``scan-top``
     - 5 and 21 passed
     - 5 and 21 passed
   * - ``make equiv-lane``, ``equiv-top``
     - equivalent
     - equivalent
   * - Lane setup, hold (sign-off)
     - +23.7 ps, +6.5 ps
     - +21.4 ps, +7.2 ps
   * - Top setup, hold (sign-off)
     - +6.0 ps, +7.5 ps
     - +10.1 ps, +1.8 ps
   * - Router faults, lane and top
     - 0, 0
     - 0, 0

Sign-off ran ``--only crossings,slack`` at each level. Both checks passed at
both levels, the shift mode included:

::

    sas_lane  PASS  crossings    2 of 2 items passed, 141 s
    sas_lane  PASS  slack        36 of 36 items passed, 222 s
    sas_link  PASS  crossings    9 of 9 items passed, 162 s
    sas_link  PASS  slack        42 of 42 items passed, 803 s

The top's worst setup path is again a rear lane's ``in_data`` into an
ingress buffer (lane 5 ``in_data[14]``, +10.1 ps). Its worst hold, +1.8 ps
at FF, runs from the input ``tp_in2_ready`` to
``u_port_map.g_in_channel[2].u_channel.count[1]``, and has no part in the
chains. The before figures of the lane and top are sign-off slack runs on the
main line's layouts, which gave the same figures as routing-3 and routing-4.

Not run on these layouts: the rest of sign-off (electrical, clocks, IR drop,
DRC, LVS and the others) and the benches.
