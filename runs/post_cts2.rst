post_cts2: trees without the non-default rule, on place-3
=========================================================

The tree stage was run again with ``-apply_ndr none`` (see post_drt), on the place-3 database (78,713 cells, 60% utilization, setup +0.1 ps at placement) and its synthesis, so the figures below belong to the current RTL. Global routing followed with the same settings as post_grt.

.. code-block:: text

   worst slack max -34.86
   worst slack min -91.50
   [INFO RSZ-0094] Found 10 endpoints with setup violations.
   [INFO RSZ-0046] Found 4703 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7057 hold buffers.
   slow: setup wns 0.1 ps, tns 0.0 ps, hold wns 13.3 ps
   fast: setup wns 295.1 ps, tns 0.0 ps, hold wns 3.8 ps

   Total          3613429        943783           26.12%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 1349 hold buffers.
   slow: setup wns 0.7 ps, tns 0.0 ps, hold wns 13.4 ps
   fast: setup wns 293.0 ps, tns 0.0 ps, hold wns -0.7 ps

.. list-table::
   :header-rows: 1

   * - figure
     - post_cts and post_grt (place-2, rule on)
     - post_cts2 after the tree
     - post_cts2 after global route
   * - setup WNS / TNS at SS
     - -0.1 / -0.1 ps
     - +0.1 / 0 ps
     - +0.7 / 0 ps
   * - hold WNS at FF
     - +9.1 ps
     - +3.8 ps
     - -0.7 ps
   * - hold buffers, cumulative
     - 7,949
     - 7,057
     - 8,406
   * - overflow
     - 0
     - not routed
     - 0
   * - ``clk`` insertion delay at SS, min / mean / max
     - 376 / 420 / 471 ps
     - 365 / 397 / 450 ps
     - 
   * - ``clk`` insertion delay at FF, min / mean / max
     - 234 / 262 / 300 ps
     - 227 / 246 / 285 ps
     - 
   * - ``clk`` spread at SS / FF
     - 95.0 / 65.3 ps
     - 84.9 / 57.2 ps
     - 
   * - SRAM insertion delay at SS
     - 428 to 466 ps
     - 399 to 440 ps
     - 
   * - ``hclk`` insertion delay at SS, spread
     - 92 to 97 ps, 4.8 ps
     - 94 to 99 ps, 4.2 ps
     - 
   * - worst tree slew at SS
     - 132.2 ps
     - 120.1 ps
     - 
   * - cell area, utilization
     - 16,190 um2, 64%
     - 16,012 um2, 63%
     - 16,111 um2, 63%
   * - Vt mix (LVT, RVT, SLVT)
     - 89.6%, 9.6%, 0.9%
     - 91.0%, 8.7%, 0.3%
     - 89.6%, 10.1%, 0.3%

The two columns differ in their placement as well as in the rule, so the tree figures do not isolate the rule. The clock report of this run was read on ``4_cts.odb`` only. The worst tree slew is at the input of a leaf buffer of ``u_rls.engine_clk``.

The one hold miss after global route is the scan input of chain 7: ``scan_in[7]`` to ``u_rls.u_lane.acc_sum_re[63]$_DFF_P_/SI`` at FF, -0.7 ps. Repair had ended at +10.0 ps, and the legalization and incremental routing after it took the rest. It is within the error of the global-route estimate, and sign-off's extraction decides it.

Setup stood within 5% of the period and the route had no overflow, so detailed routing followed (post_drt2).
