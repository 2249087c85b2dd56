post_drt: first detailed route, stopped at 20 markers
=====================================================

Detailed routing of ``5_1_grt.odb`` (the global route of post_grt, 88,961 cells) ran with 6 threads and up to 31 GB. The count fell quickly for five passes and then stopped falling, while each pass took about 28 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30266.
   [INFO DRT-0199]   Number of violations = 4740.
   [INFO DRT-0199]   Number of violations = 3722.
   [INFO DRT-0199]   Number of violations = 451.
   [INFO DRT-0199]   Number of violations = 62.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0267] cpu time = 00:35:12, elapsed time = 00:28:26, memory = 27151.36 (MB), peak = 31215.19 (MB)

The marker file of the sixth pass holds two groups.

Five are M4 spacing markers at the east edge of the gain column, one at each joint between two stacked macros (x = 53.474 um):

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_forward.u_gain_t2_b1.u_macro net:u_forward.u_gain_t2_b0.rdata\[0\]
     bbox = (53.4740, 46.5600) - (53.5100, 46.6080) on Layer M4

``rd_out[0]`` of a ``fakeram7_64x28`` lies 0.048 um above the macro's lower edge, and the macro below abuts it with an M4 obstruction over its whole area. The technology's spacing table asks 0.072 um between wide and minimum-width M4, so no wire can leave that pin without a marker. The same five markers stayed from the fifth pass to the last in an earlier trial on a partial placement, which ended with exactly those five. They need a gap of at least one M4 track (0.048 um) between the stacked gain macros, which belongs to the floorplan.

The other fifteen lie in two patches near the south edge (x 45 to 57 um and 72 um, y 10 to 14 um), on the root nets of the gated trees of the capture buffer (``clknet_0_u_capture.u_buffer.g_entry[N].entry_clk``), between one another, against leaf nets and against VSS and VDD. The tree builder had put its double-spacing rule on 168 clock nets, among them the root nets of all 64 entry gates, which sit close together.

The run was stopped in its eighth pass, because 20 markers at half an hour a pass would not have cleared within the remaining passes and five of them cannot clear at all. No routed database was written. The trees are now built without the non-default rule (run post_cts2), and the gain-column gap has been passed to the floorplan.

.. list-table::
   :header-rows: 1

   * - pass
     - markers
     - elapsed
   * - 1
     - 30,266
     - 33 min
   * - 2
     - 4,740
     - 43 min
   * - 3
     - 3,722
     - 36 min
   * - 4
     - 451
     - 26 min
   * - 5
     - 62
     - 14 min
   * - 6
     - 21
     - 28 min
   * - 7
     - 20
     - 28 min
