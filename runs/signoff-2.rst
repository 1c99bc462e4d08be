Whole sign-off of the top after the setup ECO (signoff-2)
=========================================================

The top was rebuilt at commit ``2284bc5`` (the flow of signoff-1 with the setup
ECO of eco-1) and judged by a whole run with ``--record``::

    signoff run signoff/sas_link.toml -j 10 --record --out build/signoff/sas_link

The lane was not rebuilt, so the top took each lane's power from the lane's
whole run of signoff-1. This is the first whole run of the top that finished:
71 minutes, of which DRC took most. It wrote the top's figures to
``runs/signoff.csv``. The verdict was SIGNOFF FAIL::

    PASS  slack        42 of 42 items passed, 378 s
    OPEN  ir           1 of 2 items passed, 2476 s
            fail drop/VSS: 1.6324 % (at most 1.5), 11.4 mV at g_lane[4].u_lane (61.878, 53.32)
    PASS  mutants      2 of 2 items passed, 3414 s
    FAIL  drc          3 of 5 items passed, 4271 s
            fail rule/M6.W.2: 556 of 'Max. vertical width of M6 : 640nm' at (220.34, 179.08) in sas_link,
                 (220.15, 182.08) in sas_link, (220.34, 185.08) in sas_link and 553 more; stock blocks have none
            fail rule/V7.M7.EN.1: 170 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
                 at (220.34, 180.06) in sas_link, (220.15, 171.06) in sas_link, (220.34, 150.06) in sas_link
                 and 167 more; stock blocks have none
            note: the deck ran on 212 of the die's 1058 windows; --seed draws others
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row sas_link:record: remove the row
    SIGNOFF FAIL sas_link (not signed off): 27 passed; failed: drc, record; open: ir

The 26 other checks passed: lock, placement, size, structure, design, grid,
equivalence, parasitics, electrical, crossings, slack (+3.4 ps setup at SS,
+8.5 ps hold at FF), corners, rtl, macros, LVS, bench, power (390.8 mW),
coverage, exceptions, clocks, constrained, sdc, routing, gatesim, mutants,
levels and goals.

DRC
---

Both rules fail only over the lanes. The markers in the 212 windows that the
deck ran on lie at y = 13 to 91 um and 107 to 185 um, the two rows of lanes,
and none in the strip. Their x positions are pairs 0.19 um apart, a lane's VDD
and VSS M5 straps. They are the full via stacks from the top's M8 straps down
to the lanes' M5 straps.

- Under a 2 um M8 strap, the stack's M6 piece is 0.046 um wide and 1.926 um
  tall (``VIA56_25_1_78_78``): 1.93 um on a layer that runs east to west and
  may be at most 0.64 um across.
- The same stack has 25 rows of V6 cuts and 26 of V7
  (``via6_7_120_2000_25_1_78_78``, ``via7_8_120_2000_26_1_78_78``). M7 gets
  its enclosure in y from the V6 array, so the 26th V7 cut is not enclosed.

The strip's own stacks have two rows on every layer (``-max_rows 2``) and
break neither rule. The fix that followed is in ``ir-3.rst``.

The ``record`` row in ``signoff/pending`` was the only cause of the record
check's failure. The run wrote its figures, and the row was then removed.
