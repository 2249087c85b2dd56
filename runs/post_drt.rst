post_drt: first detailed route, stopped in its fifth pass
========================================================

Detailed routing of ``5_1_grt.odb`` (the global route of post_grt, 88,961 cells) ran with 6 threads and about 27 GB. The first pass took 33 minutes and each later pass about 25 minutes. The violation count fell quickly once and then slowly:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30266.
   [INFO DRT-0199]   Number of violations = 4740.
   [INFO DRT-0199]   Number of violations = 3722.
   [INFO DRT-0199]   Number of violations = 451.

After the fourth pass (the 3rd optimization iteration) the violations were, by kind and layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     16      0      8      0      2      0
   EOL                  0     12      0      9      0      7      0      1      0      2
   Metal Spacing       11     18      0     67      0     40      0      6      0      4
   Short                0     18      3     28      2     14      1      7      0      2
   eolKeepOut           0     51      0     37      0     51      0     12      0      6
   Total wire length = 559288 um.

The run was stopped early in its fifth pass, at 451 violations, because the working session ended. No routed database was written, so there is no DRC count, GDS or extraction from it.

The count stalled in the third pass (4,740 to 3,722) and then fell to 451 in the fourth, so the router was converging when it was stopped, at about 25 minutes a pass. M3 spacing and M2 to M4 shorts and end-of-line keep-outs remain. Where the last markers lie (around the gain column's pins, the hold-buffer chains or the macro channels) was not read. The next run lets the router finish, reads the marker map of the routed database if any remain, and then finishes, streams the GDS and runs the whole sign-off.
