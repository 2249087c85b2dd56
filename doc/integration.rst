Grado-DPD integration notes
===========================

``grado_dpd`` is delivered as a hard macro for the transmit chain of the radio-unit SoC, one instance per chain. This note gives what the chip needs to place, connect, time and power it. The ports, registers and programming rules are in the interface manual.

Views
-----

``make views`` writes the hand-off views under ``build/grado_dpd/views``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``grado_dpd.gds``
   * - abstract
     - ``grado_dpd.lef``
   * - netlist
     - ``grado_dpd.v``
   * - timing, slow and fast corners
     - ``grado_dpd_ss.lib``, ``grado_dpd_ff.lib``
   * - parasitics
     - ``grado_dpd.spef``
   * - constraints, one file a mode
     - ``grado_dpd_func.sdc``, ``grado_dpd_shift.sdc``
   * - leakage before and after the Vt recovery
     - ``leakage.rpt``

The SRAM macros inside the block have a typical timing view only. Every timing figure that passes through them is an estimate, and the Liberty views inherit that.

The views are written from the database of the leakage-recovery ECO (``eco/6_final.odb`` of the build folder), the block as it is handed over. It shares every wire and cell place with the closed block (``6_final.odb``) and differs in cell flavours only. ``leakage.rpt`` gives the leakage of both.

Hold at FF inside the block is +9.1 ps, and +9.7 ps after the leakage-recovery ECO (run block-4). Timing the block flat inside a chip can read hold a few ps worse than the block alone, so chip-level hold on paths that end inside the block should be checked flat as well as on the Liberty view.

Clocks and resets
-----------------

``clk`` enters on the west edge and ``hclk`` on the north edge. The two are asynchronous, and every crossing between them is inside the block. ``rst_n`` may be asserted and released asynchronously. ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite requires. The minimum reset lengths and the dead time after ``rst_n`` is released are given in the interface manual.

Port timing
-----------

The budgets below are those the block was closed against. They count from the mean clock arrival at the block's registers. Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output sees 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``tx_*``, ``cap_trigger``
     - ``clk``
     - input 424 ps
   * - ``obs_*``
     - ``clk``
     - input 376 ps
   * - ``pd_*``
     - ``clk``
     - output 470 ps
   * - ``ahb_*``, ``hresetn``, ``irq``
     - ``hclk``
     - 1.0 ns each way
   * - ``scan_*``
     - shift clock
     - 40% of the 10 ns period

While the chains shift, ``scan_en`` and ``rst_n`` must both be held high. The shift constraints assume this, and no path from ``rst_n`` is timed in that mode.

Power
-----

The supply pins are the M9 straps of the block's grid. Signal routing stays on M1 to M7, so the chip may route over the block on M8 and M9 only where it joins those straps. The static IR-drop limit of 3% per rail is the block's own share. A chip-level grid adds its drop on top, so the chip's budget for the path from its bumps to the block's pins is the chip limit less the block's measured drop.
