post_drt2: detailed route without the clock rule, five markers left
===================================================================

Detailed routing of the post_cts2 global route (trees without the non-default rule, 88,961 cells) ran with 6 threads and a peak of 15 GB, half the memory of post_drt. It took 41 minutes in all, and the count fell in four passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 26477.
   [INFO DRT-0199]   Number of violations = 3427.
   [INFO DRT-0199]   Number of violations = 2252.
   [INFO DRT-0199]   Number of violations = 99.
   ...
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0267] cpu time = 03:42:10, elapsed time = 00:40:31, memory = 13515.09 (MB), peak = 14876.27 (MB)
   Error: detail_route.tcl, 33 detailed route left 5 violations and 0 antenna violations

The patches around the gated capture trees, which held fifteen of the twenty markers of post_drt, are gone. The five that remain are the M4 spacing markers at the joints of the stacked gain macros, one at each of the five joints, the same five that post_drt showed:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_forward.u_gain_t2_b1.u_macro net:u_forward.u_gain_t2_b0.rdata\[0\]
     bbox = (53.4740, 46.5600) - (53.5100, 46.6080) on Layer M4

The stage fails on any marker, so it wrote ``5_2_route-failed.odb``. That database was taken on by hand through fill and extraction (``6_final.odb``, 308,584 fill cells) and streamed to GDS, for a first whole sign-off run that shows the remaining misses ahead of the next route (post_trial). The gain macros now stand four M4 tracks (0.192 um) apart, which the next placement carries.

.. list-table::
   :header-rows: 1

   * - figure
     - post_drt
     - post_drt2
   * - clock-tree rule
     - double spacing on 168 nets
     - none
   * - passes to below 100 markers
     - 5
     - 4
   * - markers at the end
     - 20, stopped in pass 8
     - 5, after 60 iterations
   * - elapsed, peak memory
     - over 3 h, 31 GB
     - 41 min, 15 GB
   * - wire length
     - 559,288 um (pass 4)
     - 551,419 um (pass 3)
