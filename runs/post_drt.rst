post_drt: first detailed route, stopped in its third optimization pass
=====================================================================

Detailed routing of ``5_1_grt.odb`` (the global route of post_grt, 88,961 cells) ran with 6 threads and about 27 GB. The first pass took 33 minutes and each later pass about 25 minutes. The violation count fell quickly once and then slowly:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30266.
   [INFO DRT-0199]   Number of violations = 4740.
   [INFO DRT-0199]   Number of violations = 3722.

After the third pass (the 2nd optimization iteration) the violations were, by kind and layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   EOL                  0    168      0     58      0     39      0      7      0      1      0
   Metal Spacing      103     67      0    614      0    159      0     36      0      7      0
   Recheck              7    369      0    304      0     42      0      1      0      0      0
   Short                0    145      1    120      0     75      0      8      0      4      0

The run was stopped in its fourth pass, at 2,756 violations, because the working session ended. No routed database was written, so there is no DRC count, GDS or extraction from it.

The slow fall from 4,740 to 3,722 says that the router is stuck in a few places rather than short of tracks overall, since global routing showed no overflow and 52% use of M2. Metal spacing on M3 and shorts on M2 and M3 dominate, and the M1 spacing markers suggest pin access on dense cells. Where the markers lie (around the gain column's pins, the hold-buffer chains or the macro channels) was not read, and that is the next step before another run: read the marker map of the routed database, then either leave more room where the markers gather or lower the M2 and M3 capacity that global routing assumes there.
