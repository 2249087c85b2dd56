Grado-DPD integration notes
===========================

``grado_dpd`` is delivered as a hard macro for the transmit chain of the radio-unit SoC, one instance per chain. This note gives what the chip needs to place, connect, time, test and power it. The ports, registers and programming rules are in the interface manual. The figures are those of release 1.2 and come from run release-1.2 (commit b58824e) unless another run is named. Every figure that passes through the SRAM macros rests on their typical-only views and is an estimate.

Outline and pins
----------------

The block is a rectangle of 229.932 x 117.180 um (26,943.4 um2) with its origin at the south-west corner. It was built and signed off in R0, with its rows running west to east. Other orientations were not checked. The outline is fixed in the flow settings, so it does not move with a netlist change. Signal pins are on M4 on the west and east edges and on M5 on the north and south edges, each 0.2 um deep into the block, in bit order at a pitch of 0.432 um.

The table below is written by ``flow/scripts/pin_table.py`` from the abstract view of run release-1.2 (``grado_dpd_pins.rst`` among the views). Outline and pins are the same in every release. Positions are those of the pin centres along the edge, in um from the origin.

Outline 229.932 x 117.180 um, origin at the south-west corner, orientation R0. Signal pins: 0.024 x 0.2, 0.2 x 0.024 um.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - direction
     - layer
     - pin centres (um)
   * - west
     - ``tx_q[15:0]``
     - input
     - M4
     - y 72.444 to 78.924, [15] at 78.924
   * - west
     - ``tx_valid``
     - input
     - M4
     - y 79.356
   * - west
     - ``rst_n``
     - input
     - M4
     - y 79.788
   * - west
     - ``clk``
     - input
     - M4
     - y 80.220
   * - west
     - ``tx_i[15:0]``
     - input
     - M4
     - y 80.652 to 87.132, [15] at 87.132
   * - north
     - ``cap_trigger``
     - input
     - M5
     - x 28.860
   * - north
     - ``hclk``
     - input
     - M5
     - x 29.292
   * - north
     - ``hresetn``
     - input
     - M5
     - x 29.724
   * - north
     - ``ahb_hsel``
     - input
     - M5
     - x 30.156
   * - north
     - ``ahb_haddr[13:0]``
     - input
     - M5
     - x 30.588 to 36.204, [13] at 30.588
   * - north
     - ``ahb_htrans[1:0]``
     - input
     - M5
     - x 36.636 to 37.068, [1] at 36.636
   * - north
     - ``ahb_hwrite``
     - input
     - M5
     - x 37.500
   * - north
     - ``ahb_hsize[2:0]``
     - input
     - M5
     - x 37.932 to 38.796, [2] at 37.932
   * - north
     - ``ahb_hready``
     - input
     - M5
     - x 39.228
   * - north
     - ``ahb_hwdata[31:0]``
     - input
     - M5
     - x 39.660 to 53.052, [31] at 39.660
   * - north
     - ``ahb_hreadyout``
     - output
     - M5
     - x 53.484
   * - north
     - ``ahb_hresp``
     - output
     - M5
     - x 53.916
   * - north
     - ``ahb_hrdata[31:0]``
     - output
     - M5
     - x 54.348 to 67.740, [31] at 54.348
   * - north
     - ``irq``
     - output
     - M5
     - x 68.172
   * - north
     - ``scan_en``
     - input
     - M5
     - x 68.604
   * - north
     - ``scan_in[8:0]``
     - input
     - M5
     - x 69.036 to 72.492, [8] at 69.036
   * - north
     - ``scan_out[8:0]``
     - output
     - M5
     - x 72.924 to 76.380, [8] at 72.924
   * - east
     - ``pd_q[15:0]``
     - output
     - M4
     - y 41.100 to 47.580, [15] at 47.580
   * - east
     - ``pd_valid``
     - output
     - M4
     - y 48.012
   * - east
     - ``pd_i[15:0]``
     - output
     - M4
     - y 48.444 to 54.924, [15] at 54.924
   * - south
     - ``obs_i[15:0]``
     - input
     - M5
     - x 21.756 to 28.236, [15] at 21.756
   * - south
     - ``obs_valid``
     - input
     - M5
     - x 28.668
   * - south
     - ``obs_q[15:0]``
     - input
     - M5
     - x 29.100 to 35.580, [15] at 29.100

- ``VDD`` (power): 21 straps on M9, 1.6 um wide, at a pitch of 10.8 um, x 6.560 to 224.160, y 2.151 to 115.029.
- ``VSS`` (ground): 21 straps on M9, 1.6 um wide, at a pitch of 10.8 um, x 3.360 to 220.960, y 2.151 to 115.029.

Power
-----

The supply pins are the straps of the block's own grid on M9, 21 for ``VDD`` and 21 for ``VSS`` (listed above), which run north to south over the core from y 2.151 to 115.029 um. Below them the block's grid has straps on M5 to M8 and rails on M1 and M2, and the macros' M4 supply pins join the M5 straps. The chip's grid joins the M9 straps from above through V9, or with M9 stripes laid on them.

The abstract obstructs M1 to M9 over the whole outline apart from the M9 straps, so the chip routes no wire across the block. Signal routing inside the block stays on M2 to M7.

The static IR drop inside the block is 2.79% on ``VDD`` (19.5 mV, at a gain table) and 2.60% on ``VSS``, with ideal supplies at the M9 pins, against a limit of 3% per rail. A chip-level grid adds its drop on top, so the chip's budget for the path from its bumps to the block's pins is the chip limit less this drop.

.. list-table::
   :header-rows: 1

   * - figure
     - closed block
     - after the Vt recovery (handed over)
   * - power on the workload (TT, ``func``, ``clk`` at 941 ps, ``hclk`` at 2.5 ns), estimate
     - 75.6 mW
     - 74.8 mW
   * - of which the clock network
     - 4.49 mW
     - 4.49 mW
   * - of which the SRAM macros, estimate
     - 49.2 mW
     - 49.2 mW
   * - leakage at TT, estimate
     - 1,395.9 uW
     - 1,348.6 uW
   * - of which the SRAM macros, estimate
     - 1,289.0 uW
     - 1,289.0 uW

The workload is the bench run ``+test=workload``. The power figures are those of the sign-off runs of the closed block and of the ECO, and the leakage figures come from ``leakage.rpt``. The SRAM macros' typical-only views give most of the total, so both figures are estimates.

Clocks and resets
-----------------

``clk`` enters on the west edge and ``hclk`` on the north edge. The two are asynchronous, and every crossing between them is inside the block. ``rst_n`` may be asserted and released asynchronously. ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite requires. The minimum reset lengths and the dead time after ``rst_n`` is released are given in the interface manual.

The insertion delay of each tree, from the clock pin to the clock pins of the flip-flops, is given below for the database that is handed over (``eco/6_final.odb``, with its extracted parasitics, mode ``func``). The figures are late arrivals with the 5% late derate of the constraints and a ``BUFx2_ASAP7_75t_R`` driving the clock pin, as the clock report of ``make signoff`` prints them. The SRAM clock pins are listed apart. The SRAMs are clocked ahead of the registers that launch into them, to meet the macros' hold of 50 ps on every input.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - flip-flops
     - min
     - mean
     - max
     - SRAM clock pins
   * - ``clk``
     - SS
     - 12,401
     - 314.4 ps
     - 341.7 ps
     - 365.6 ps
     - 271 to 323 ps
   * - ``clk``
     - FF
     - 12,401
     - 193.4 ps
     - 212.2 ps
     - 232.1 ps
     - 183 to 202 ps
   * - ``hclk``
     - SS
     - 91
     - 88.1 ps
     - 90.2 ps
     - 92.4 ps
     - none
   * - ``hclk``
     - FF
     - 91
     - 51.4 ps
     - 53.2 ps
     - 55.4 ps
     - none

The Liberty views are timing models written with propagated clocks, zero source latency and no driver on the clock pins. Each clock pin carries the tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and every port arc (set-up and hold of an input, clock to output of an output) is measured from the block's clock pin, so it already contains the tree. The chip's timer must not add the insertion delay again. The chip's clock tree should balance the block's clock pin against its other sinks with the ``max_clock_tree_path`` value as the pin's own delay.

.. list-table::
   :header-rows: 1

   * - clock
     - view
     - min_clock_tree_path, rise and fall
     - max_clock_tree_path, rise and fall
   * - ``clk``
     - ``grado_dpd_ss.lib``
     - 232.8, 244.7 ps
     - 332.9, 349.0 ps
   * - ``clk``
     - ``grado_dpd_ff.lib``
     - 160.3, 170.5 ps
     - 214.0, 225.0 ps
   * - ``hclk``
     - ``grado_dpd_ss.lib``
     - 64.0, 67.4 ps
     - 72.7, 75.8 ps
   * - ``hclk``
     - ``grado_dpd_ff.lib``
     - 39.8, 40.2 ps
     - 45.7, 46.7 ps

Both trees are built to a clock-path slew limit of 63 ps at SS (``set_max_transition -clock_path 63`` on ``clk`` and ``hclk`` in both modes' constraints among the views). On the handed-over database every tree pin (buffers, clock gates and the register and SRAM clock pins) is within it: the worst reads 60.1 ps at SS and 52.4 ps at FF on ``clk``, and 34.3 ps on ``hclk``. The register clock pins read at most 45.9 ps at TT against the specification's 60 ps.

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

Hold at FF inside the block is +9.9 ps, and +10.9 ps after the leakage-recovery ECO. Timing the block flat inside a chip can read hold a few ps worse than the block alone, so chip-level hold on paths that end inside the block should be checked flat as well as on the Liberty view.

Scan
----

The block has nine scan chains of muxed-D flip-flops (SDFH). Every flip-flop of the block is on exactly one chain.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - in
     - out
     - out inverted
   * - 0
     - ``clk``
     - 1,550
     - ``scan_in[0]``
     - ``scan_out[0]``
     - no
   * - 1
     - ``clk``
     - 1,549
     - ``scan_in[1]``
     - ``scan_out[1]``
     - yes
   * - 2
     - ``clk``
     - 1,550
     - ``scan_in[2]``
     - ``scan_out[2]``
     - no
   * - 3
     - ``clk``
     - 1,550
     - ``scan_in[3]``
     - ``scan_out[3]``
     - no
   * - 4
     - ``clk``
     - 1,550
     - ``scan_in[4]``
     - ``scan_out[4]``
     - no
   * - 5
     - ``clk``
     - 1,550
     - ``scan_in[5]``
     - ``scan_out[5]``
     - no
   * - 6
     - ``clk``
     - 1,549
     - ``scan_in[6]``
     - ``scan_out[6]``
     - yes
   * - 7
     - ``clk``
     - 1,553
     - ``scan_in[7]``
     - ``scan_out[7]``
     - yes
   * - 8
     - ``hclk``
     - 91
     - ``scan_in[8]``
     - ``scan_out[8]``
     - yes

A chain is inverted where an odd number of its links pass through the inverting QN output, so the tester must expect the loaded pattern inverted at ``scan_out`` on chains 1, 6, 7 and 8. The chains are stitched in the order of the clock tree once it is built, so their lengths differ by a few flip-flops. The lengths and inversions are those that the netlist's shift test found on the closed block's database in run release-1.2. The leakage-recovery ECO changes cell flavours only, so the chains of the handed-over database are the same.

While the chains shift:

- ``scan_en`` is held high, so every flip-flop takes its scan input,
- ``rst_n`` is held high, because the shift constraints set it so and time no path from it,
- ``hresetn`` is held high, as in the shift test,
- the clock gates (``ICGx1_ASAP7_75t_R``) have their test enable on ``scan_en``, so every gated clock runs,
- ``clk`` and ``hclk`` shift at up to 100 MHz, with the scan ports timed at 40% of that period.

``scan_en`` must be low in service.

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
   * - pin table by edge
     - ``grado_dpd_pins.rst``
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

The views are written from the database of the leakage-recovery ECO (``eco/6_final.odb`` of the build folder), the block as it is handed over. It shares every wire and cell place with the closed block (``6_final.odb``) and differs in cell flavours only.

Known limitations
-----------------

- The DRC deck of the sign-off run checked 56 of the die's 276 windows of 10 um, the sample that the sign-off tool draws. Twelve further draws of the same deck on the same layout found no judged marker and brought the windows checked to 231 (run record release-1.2). The other 45 were not checked. The SRAM macros are black boxes in the GDS.
- The SRAM macros have a typical timing view only. Every timing figure through them (set-up and hold at SS and FF, the Liberty views, the SRAM clock pins above), the power and the SRAM leakage are estimates. The constraints derate the macros by 10% to cover the missing corners.
- Hold inside the block is +10.9 ps at FF in the handed-over database (+9.9 ps before the leakage-recovery ECO). Chip-level timing of paths that end inside the block may read a few ps less, and must be checked flat.
