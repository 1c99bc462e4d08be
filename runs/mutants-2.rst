Two survivors of the top's mutant check (mutants-2)
===================================================

The mutant check of the top on the mended RTL left three survivors. One is
the far-end totals mutant of ``rx_pkt``, which we read as equivalent in the
first mutation record. The other two were real gaps in the testbench, and
both are now caught. The RTL is unchanged.

Pair phase run counter
----------------------

``bad_run[3]`` stuck at 1 in lane 4's ``pcs_rx`` starts the pair phase
search after 17 uncorrectable codewords in a row instead of 32 (the counter
starts at 8 and skips from 15 to 24). The specification (Block lock and pair
phase) asks for 32. ``block_slip`` drove the run counter only on lanes 2 and
5 (the slips) and 6 (a burst of 31), so lane 4's counter never counted.

The burst of 31 uncorrectable codewords now falls on all eight lanes at once.
On every lane the test checks that block lock and link ready hold throughout
(``LINK_STATUS`` bits [7:0] and [23:16], read for 1,500 cycles), that no INIT
is sent, that no ``IRQ_STATUS`` bit is set, and that the uncorrectable
counter rose by exactly 31. With the bit forced in a scratch copy of the
bench (``force dut.g_lane[4].u_lane.u_pcs_rx.bad_run[3] = 1'b1``) the run
fails with::

    ERROR cycle 50538: lane 4 counter 1 (uncorrectable in a burst of 31) rose by 17, expected 31 to 31

Lock and ready held on the mutant, since a new phase search discards blocks
but keeps lock, so only the counter shows the early search.

Three errors that look like one
-------------------------------

``one_consistent <= quadratic == 10'd0`` stuck at 1 in ``rs_dec`` takes any
codeword with a zero determinant (S1^2 + S0 S2) as one error, without the
check S2^2 = S1 S3. The bench injected one or two random symbol errors, or
one of the two fixed patterns of a lost codeword (six and seven symbols),
and none of them gives a zero determinant with S2^2 + S1 S3 nonzero.

The new test ``three_errors`` builds such a codeword on every lane. It draws
four symbols away from the sync headers, with points X1 to X4 (symbol k at
alpha^(29-k)), and takes as error values the null vector of the 3 x 4
Vandermonde system sum Yi Xi^j = 0, j = 0 to 2. Over four distinct points the
Lagrange weights Yi = 1 / prod (Xi + Xm), m not i, are that vector, and they
give sum Yi Xi^3 = 1. Three of the four errors are injected. Their S0 to S2
then equal those of one error Y4 at X4, and S3 differs by 1, which makes
S2^2 + S1 S3 = Y4 X4, never zero. The bench works the values out at run time
with log tables of GF(2^10) and checks the four syndromes before it injects.
Position X4 is one of the 30 symbols, so the one-error Chien search finds it.

The codeword is injected on a READY link under traffic. Every lane must count
one uncorrectable codeword and no corrected one, keep lock and ready, set no
``IRQ_STATUS`` bit, and deliver every frame after the replay. With
``one_consistent <= 1'b1`` in a scratch copy of ``rtl/rs_dec.v`` the run fails
on every lane with::

    ERROR cycle 64064: lane 0 counter 0 (corrected, after three symbol errors) rose by 1, expected 0 to 0
    ERROR cycle 64064: lane 0 counter 1 (uncorrectable, after three symbol errors) rose by 0, expected 1 to 1

Both bad inputs fail the same way in the four-state simulator (at cycles 14,353
and 8,937 of the single tests).

The test joins the last entry of the run list at both levels, which is now
``test=full_buffer,channel_change,block_slip,three_errors``, because the
sign-off allows twelve runs.

A bench that did not build
--------------------------

The first version called ``kill_run`` and the symbol injection from loops
over the lanes. The compiler of the sign-off's simulator unrolls those loops
together with the short loops inside, and the bench's largest C++ file grew
from 10.8 MB to 50 MB. Its build was stopped after 53 minutes in one
compiler process. ``kill_run`` is now one flat loop, the three errors go
through one call of ``flip_bit``, and the field arithmetic uses log tables.
The file is then 13.0 MB, and the build takes 11 minutes, against 9 before,
outside the sign-off and its own split of the output.

Results
-------

Run times are the simulator's wall time for one run at a time on this
machine, with the bench built as the sign-off builds it (``--binary
--timing``, from the project's root, ``+period_ns=0.709`` last). The machine
was shared with other runs, so times moved by up to 0.5 s between repeats.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Before
     - After
   * - Last run of the list, wall time (three repeats)
     - 4.12 to 4.59 s
     - 4.73 to 5.19 s
   * - Last run of the list, cycles
     - 56,389
     - 69,208
   * - The other eleven runs, wall time
     - 14.0 s
     - 14.4 s
   * - All twelve runs
     - 18.2 to 18.6 s
     - 19.2 to 19.6 s
   * - sas_link mutants, all
     - 29 of 30
     - 30 of 30
   * - sas_link mutants, control
     - 18 of 20
     - 19 of 20
   * - sas_link lines, branches
     - 99.73%, 99.68%
     - 99.73%, 99.68%

The sign-off's own measure of the twelve runs, four at a time, is 24.8 s
(``rtl_simulation_s``), within the 40 s allowed. The mutant figures before
are those of the whole sign-off run on the mended RTL, whose three survivors
are named above. After the change the checks were run as:

.. code-block:: sh

   signoff run signoff/sas_link.toml --only lock,design,bench,coverage -j 4 --out build/bench_link
   signoff run signoff/sas_link.toml --only mutants -j 4 --out build/mutants_link

Lock, design, bench (twelve runs) and coverage pass. The mutant check passes
with::

    1,all,caught,"test=full_buffer,channel_change,block_slip,three_errors","rtl/pcs_rx.v:271: g_lane[4].u_lane.u_pcs_rx.bad_run[3] stuck at 1 ..."
    107,control,caught,"test=full_buffer,channel_change,block_slip,three_errors","rtl/rs_dec.v:161: 'quadratic == 10'd0' stuck at 1, in the logic of g_lane[3].u_lane.u_pcs_rx.u_rs_dec.one_consistent"
    102,control,survived,,"rtl/rx_pkt.v:372: g_lane[3].u_lane.u_rx_pkt.totals_good inverted ..."

Mutant 107 failed with ``lane 3 counter 0 (corrected, after three symbol
errors) rose by 1``. Two more mutants were proved equivalent, and one was
caught by a hang. The last run of the list also passes in the four-state
simulator.

Whole runs
----------

The lane's whole sign-off run on this bench passed (SIGNOFF PASS), with its
bench, coverage, gate-level simulation and mutant checks. Its mutant
survivors are the same three as before (13, 21 and 95), which earlier
records read as equivalent or as a choice the specification leaves free. The
whole runs of both tops on this bench are recorded in "Scan input margin,
ECO complement inverters and two bench tests".
