DRC draws of the base top (drc-draws)
=====================================

Sign-off's DRC runs the kit's deck on a sample of the top's windows: 212 of
the 1,058 windows of about 10 x 10 um into which it cuts the die (46 columns
by 23 rows). Its report gives only that count, and ``--seed`` draws other
windows. Each run keeps the clipped GDS of every window it read, so
``scripts/drc_windows.py`` places each window on the grid by the median
centre of its layers, and counts what the runs read between them::

    $PYTHON_EXE scripts/drc_windows.py 46 23 DRC_FOLDER...

It stops on a folder without window GDS (seen on an empty folder).

All draws ran on the same layout, the routed base top of signoff-3, which
the clean run of signoff-4 rebuilt byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 18 18

   * - Run
     - Windows
     - New windows
     - Union
     - Result
   * - signoff-3 (whole run, no seed)
     - 212
     - 212
     - 212 (20.0%)
     - clean
   * - signoff-4 (clean whole run, no seed)
     - 212
     - 0
     - 212 (20.0%)
     - clean
   * - ``--only drc --seed 2``
     - 212
     - 75
     - 287 (27.1%)
     - clean
   * - ``--only drc --seed 3``
     - 212
     - 58
     - 345 (32.6%)
     - clean

Each ``--only drc`` run had its own ``--out``. A run without a seed draws the
same windows each time, so signoff-4 read exactly signoff-3's. The draws lean
heavily on the north strip, where the top's own cells and the lanes' ports
are: the union holds 160 of the strip's 184 windows (rows 19 to 22) and 185
of the 874 windows over the lanes and channels, which hold the lanes' own
layout, judged whole in each lane's run, and the top's wiring over them.

So 345 of the top's 1,058 windows (32.6%) have been through the deck, all
clean, and 713 have not. A fourth draw (``--seed 4``) was started on the same
layout and stopped after about 40 windows, to leave the machine to the ECO
revision's whole run; it recorded nothing and is not in these figures.
