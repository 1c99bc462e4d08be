Whole sign-off of the ECO revision after the fourth attempt (signoff-6)
=======================================================================

The ECO layout of the fourth attempt (eco-3, commit ``c7ed3cf``) was judged by
whole runs of its own configuration, ``signoff/sas_link_eco.toml``, with
``signoff/pending`` holding the rows of commit ``a7506ba``: the setup row with
this layout's figures, and no row for output setup, which passes.

First run, not kept
-------------------

The first whole run (``-j 8``, 81 minutes, beside a CI run) ended SIGNOFF
FAIL: slack open as listed, and ``levels`` failed with "sas_lane: no run of
its own has judged this GDS". A make run of the ECO's own checks had found
the lane's and the base top's final files older than the scripts of this
checkout, which was laid anew, and streamed them again from their routed
databases: the DEFs are the same byte for byte as a clean CI build's, but each
GDS carries the date it was written, so the lane's GDS was no longer the one
that its whole run (signoff-1) had judged. Without that run the top counted
no power for the lanes, and read 25.2 mW and an IR drop of 0.40% and 0.32%.
These figures are not kept.

The lane's whole run was then made again on its GDS as it stands
(``signoff run signoff/sas_lane.toml -j 12 --record --out
build/signoff/sas_lane``, 16 minutes). It ended SIGNOFF PASS with 28 checks
passed and the figures of signoff-1 and signoff-4: setup +16.4 ps, hold
+7.3 ps, power 46.05 mW.

Second run, cut off
-------------------

The second whole run of the ECO revision::

    signoff run signoff/sas_link_eco.toml -j 12 --record --out build/signoff/sas_link_eco

was in its DRC step when the machine was shut down, and its build folder was
lost with it; it judged nothing. The ECO revision's whole run was then made
within the release run, from a clean clone (``release-1.rst``).
