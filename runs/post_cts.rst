post_cts: first tree of the full design
=======================================

The tree stage ran on the full design placed by the flow (79,645 cells, 60% utilization, worst setup slack -7.4 ps at placement with ideal clocks), with 6 threads. After the tree, with the SDC read again and before repair:

.. code-block:: text

   worst slack max -34.78
   worst slack min -90.77
   [INFO RSZ-0094] Found 67 endpoints with setup violations.
   [INFO RSZ-0046] Found 4368 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7038 hold buffers.
   slow: setup wns -0.1 ps, tns -0.1 ps, hold wns 13.2 ps
   fast: setup wns 269.3 ps, tns 0.0 ps, hold wns 4.9 ps

The clock report on ``4_cts.odb`` (estimated parasitics, clock wires at M5):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - flops
     - insertion delay, min / mean / max
     - spread
     - SRAM insertion delay
     - worst tree slew
   * - ``clk``
     - SS
     - 12,420
     - 376 / 420 / 471 ps
     - 95.0 ps
     - 428 to 466 ps
     - 132.2 ps
   * - ``clk``
     - FF
     - 12,420
     - 234 / 262 / 300 ps
     - 65.3 ps
     - 261 to 294 ps
     - 120.8 ps
   * - ``hclk``
     - SS
     - 91
     - 92 / 95 / 97 ps
     - 4.8 ps
     - none
     - 35.4 ps
   * - ``hclk``
     - FF
     - 91
     - 53 / 56 / 57 ps
     - 4.5 ps
     - none
     - 25.2 ps

Nine tenths of the ``clk`` flops lie between 407 and 439 ps at SS. The tails come from the reset and bridge flops of ``u_control`` and ``u_reset`` (up to 471 ps) and from a few ``u_rls`` branches (from 376 ps). The SRAM pins fall inside the flops' range at both corners, so the SRAM leaf buffers work as intended.

Setup closed except for one endpoint at -0.1 ps. Hold cost 7,038 RVT buffers on 4,368 endpoints, which raised the cell area from 15,332 to 16,122 um2 (63%). The hold-buffer chains end on 4,539 pins: 3,561 scan inputs (SI), 129 SRAM inputs, 136 flop D inputs and 713 logic inputs in front of flops. The scan chains were ordered by location before the tree existed, so neighbours in a chain often sit on different leaves or gated branches, and every such hop needs its skew made up at the fast corner with 8 ps of uncertainty and 10 ps of margin.

Open: the hold-buffer count can only fall much if the chains are reordered by clock leaf after the tree, which belongs to the scan-stitching stage. The insertion delay at SS is about 120 ps above the 300 ps that a tree of this kind reaches at about 50,000 cells, and the largest tree pin slew (132 ps, at leaf buffer inputs on long upper-level nets) was not constrained, since the SDC sets no clock-path slew limit.
