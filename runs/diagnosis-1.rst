diagnosis-1: hold buffers, clock tree and power of release 1.0
==============================================================

This record reads the databases of run release-1 (commit ddf43f8) and its sign-off power table. Nothing was rebuilt. It measures why the closed block carries 8,704 hold buffers, how the ``clk`` tree is built, and where the 76.6 mW of the workload go, as the ground for a release that reorders the scan chains after the tree, builds a new tree and leads the SRAM clocks.

.. code-block:: text

   BUILD=build/release TRACE_DB=6_final.odb TRACE_SPEF=6_final.spef TRACE_CORNER=fast TRACE_OUT=build/diagnosis \
     openroad -no_init -exit -threads 4 flow/scripts/hold_trace.tcl
   BUILD=build/release TRACE_DB=6_final.odb TRACE_SPEF=6_final.spef TRACE_CORNER=slow TRACE_OUT=build/diagnosis \
     openroad -no_init -exit -threads 4 flow/scripts/hold_trace.tcl
   BUILD=build/release TRACE_DB=4_cts.odb TRACE_SPEF= TRACE_CORNER=slow TRACE_OUT=build/diagnosis \
     openroad -no_init -exit -threads 4 flow/scripts/hold_trace.tcl
   python3 flow/scripts/power_groups.py build/signoff/grado_dpd/power/instances.tsv \
     build/diagnosis/clock_cells_6_final_fast.txt --limits signoff/grado_dpd.limits.toml

``hold_trace.tcl`` loads one corner with the functional constraints, propagated clocks and ``scan_en`` left free, as the flow's hold repair sees them. With ``TRACE_SPEF`` empty it estimates the parasitics as the tree stage does. It writes one row per end pin of a hold-buffer chain to ``hold_chains_DB_CORNER.tsv`` and the clock-network cells to ``clock_cells_DB_CORNER.txt``. The FF session read a worst hold slack of +9.14 ps, the figure that sign-off gives for the closed block.

Clock tree
----------

The ``clk`` tree is the same cell for cell in ``4_cts.odb`` and ``6_final.odb``, because no later stage changes it. From the port, a port buffer and two wire buffers (``wire7786``, ``wire7785``) lead to one net at level 3. That net feeds the ungated register tree (root ``clkbuf_regs_0_clk``) through nine delay buffers (``delaybuf_32_clk`` to ``delaybuf_40_clk``), and the rest of the tree, with the 71 clock gates and the other 32 delay buffers, parts from it on branches of its own. The ungated tree is the deepest branch. Level 19 holds 2,933 registers, as many as stay timed in mode ``shift``, where the gates pass no edge, and the other 9,472 registers of ``clk`` (76%) are behind a clock gate. The level of a register is the count of cells from the port to its clock pin.

.. list-table::
   :header-rows: 1

   * - level
     - delay buffers
     - tree buffers
     - clock gates
     - dummy loads
     - register clock pins
   * - 1 to 3
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 4 to 8
     - 15
     - 5
     - 2
     - 2
     - 0
   * - 9 to 11
     - 14
     - 40
     - 2
     - 0
     - 0
   * - 12
     - 4
     - 261
     - 2
     - 10
     - 6,173
   * - 13 to 14
     - 3
     - 89
     - 1
     - 118
     - 1,206
   * - 15 to 16
     - 5
     - 68
     - 64
     - 25
     - 45
   * - 17 to 18
     - 0
     - 287
     - 0
     - 155
     - 2,048
   * - 19 to 20
     - 0
     - 125
     - 0
     - 81
     - 2,933

Levels 1 to 3 hold the port buffer and the two wire buffers. The SRAM leaf buffers (``clkbuf_sram_0`` to ``clkbuf_sram_9``) are at level 19 with the ungated leaves. ``clk`` reaches its 12,405 register clock pins through 12 to 19 cells, 14.71 on average. ``hclk`` reaches its 91 registers through 3 (port buffer, root, leaf).

.. list-table::
   :header-rows: 1

   * - cells on the clock nets
     - ``clk``
     - ``hclk``
   * - port buffers (``*_port_buffer*``)
     - 1
     - 1
   * - wire buffers of electrical repair (``wire*``)
     - 2 (``BUFx6f_ASAP7_75t_SL``, ``BUFx12f_ASAP7_75t_SL``)
     - 0
   * - delay buffers (``delaybuf_*``)
     - 41
     - 0
   * - tree buffers (``clkbuf_*``)
     - 875
     - 9
   * - SRAM leaf buffers (``clkbuf_sram_*``)
     - 10
     - 0
   * - clock gates (``ICGx1_ASAP7_75t_R``)
     - 71
     - 0
   * - dummy loads of the tree builder (``clkload*``, inverters mostly)
     - 391
     - 7
   * - all
     - 1,391
     - 17

Every buffer other than the two wire buffers is ``BUFx12f_ASAP7_75t_L``. The insertion delay grows little from the tree stage to the closed block, as the clock reports of release-1 give it:

.. list-table::
   :header-rows: 1

   * - ``clk`` insertion delay, min / mean / max
     - ``4_cts.odb``, estimated
     - ``6_final.odb``, extracted
   * - SS
     - 383.0 / 432.8 / 491.8 ps
     - 391.1 / 432.9 / 500.8 ps
   * - FF
     - 235.1 / 265.5 / 307.9 ps
     - 238.4 / 266.9 / 312.3 ps
   * - SRAM clock pins at SS
     - 457 to 508 ps
     - 451 to 504 ps

The capture clock of the deepest register (``u_forward.partial3[1036]``, level 19) at SS on the closed block takes 379.5 ps, of which the nine delay buffers take 141.5 ps and the seven levels of the ungated tree 160.0 ps:

.. code-block:: text

   941.0  941.0   clock clk (rise edge)
     6.6  947.6 ^ clk (in)
    18.6  966.3 ^ clk_port_buffer7787/Y (BUFx12f_ASAP7_75t_L)
    20.7  987.0 ^ wire7786/Y (BUFx6f_ASAP7_75t_SL)
    29.9 1016.9 ^ wire7785/Y (BUFx12f_ASAP7_75t_SL)
    20.0 1036.9 ^ delaybuf_32_clk/Y (BUFx12f_ASAP7_75t_L)
    15.3 1052.2 ^ delaybuf_33_clk/Y (BUFx12f_ASAP7_75t_L)
   ...
    15.2 1158.4 ^ delaybuf_40_clk/Y (BUFx12f_ASAP7_75t_L)
    14.8 1173.2 ^ clkbuf_regs_0_clk/Y (BUFx12f_ASAP7_75t_L)
    19.8 1193.0 ^ clkbuf_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
    25.7 1218.7 ^ clkbuf_1_1_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
    25.4 1244.1 ^ clkbuf_2_3_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
    20.2 1264.3 ^ clkbuf_3_7_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
    26.2 1290.6 ^ clkbuf_4_15__f_clk_regs/Y (BUFx12f_ASAP7_75t_L)
    27.8 1318.4 ^ clkbuf_leaf_79_clk_regs/Y (BUFx12f_ASAP7_75t_L)
     2.0 1320.5 ^ u_forward.partial3[1036]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Hold-buffer chains
------------------

A chain is a set of hold buffers linked driver to load. Its end pins are the pins that its buffers drive and that are not hold buffers. A chain can end on several pins (310 chains do), and each pin is counted once in its own class. The 276 chains whose pins fall in more than one class are counted as mixed, and their pins under their classes.

.. list-table::
   :header-rows: 1

   * - end pin class
     - chains
     - buffers
     - end pins
     - end pins after the tree stage
   * - scan input (``SI`` of ``SDFH*``)
     - 3,753
     - 6,256
     - 4,001
     - 3,689
   * - SRAM input
     - 130
     - 135
     - 193
     - 192
   * - flop D input
     - 67
     - 151
     - 68
     - 68
   * - other logic input
     - 996
     - 1,533
     - 1,317
     - 1,164
   * - mixed
     - 276
     - 629
     -
     -
   * - all
     - 5,222
     - 8,704
     - 5,579
     - 5,113

The tree stage inserted 7,802 of the buffers, repair on the global-route parasitics 425, and the hold ECO 477.

Causes at FF
------------

Each end pin was given the worst hold path through it. The clock paths of its launching and capturing registers were then compared net by net from the port. Skew is the capture clock's late arrival less the launch clock's early arrival, less the credit for the common path (the difference of late and early arrival at the pin where the paths part), as the hold check takes it with the constraints' 5% derates. On one scan hop the timer's own report gives 282.9 less 249.1 less 26.3 ps, which is the 7.6 ps of the script before rounding. The nominal skew is the mean of early and late arrivals, which stands near the arrival without derates. Slack without buffers is the slack less the chain's delay on the worst path, which ignores the change of load on the launching pin.

.. list-table::
   :header-rows: 1

   * - scan inputs, by how the clock paths part
     - pins
     - skew, min / median / max (ps)
     - nominal skew, median (ps)
     - common-path credit, median (ps)
     - slack without buffers, median (ps)
     - below 0 without buffers
     - skew at SS, median (ps)
   * - same leaf net
     - 4
     - 0.3 / 0.5 / 0.6
     - 0.1
     - 34.1
     - 8.0
     - 0
     - 0.5
   * - sibling leaves
     - 282
     - 3.1 / 9.8 / 18.0
     - 2.8
     - 31.1
     - 7.8
     - 2
     - 13.5
   * - parting higher, no gate between (levels 8 to 17)
     - 476
     - 3.6 / 13.6 / 51.9
     - 3.4
     - 25.4
     - 4.9
     - 114
     - 23.0
   * - one side behind a gate
     - 587
     - 2.7 / 38.5 / 88.7
     - 8.8
     - 6.9
     - -17.2
     - 499
     - 72.0
   * - two different gates
     - 2,647
     - -0.8 / 19.2 / 57.5
     - 0.6
     - 17.0
     - -0.8
     - 1,414
     - 35.6
   * - from a ``scan_in`` port
     - 5
     -
     -
     -
     - -9.6
     - 4
     -

Four fifths of the scan hops (3,234 of 4,001) join a register behind a clock gate to one in another branch. Their clock paths part at level 3 (all 587 hops with one gated side) or, for 2,644 of the 2,647 hops between two gates, at levels 4 to 7 and 13 to 14, where the delay buffers are. The median nominal skew of these hops is below 9 ps. The hold cost comes from the derates on the long paths below the point where they part, which the common-path credit of 6.9 to 17 ps does not take back. At SS the gated hops read nearly twice the skew, since the derates scale with the longer delays. Hops on the same leaf or on sibling leaves need a buffer only because the repair asks for 10 ps of margin and their slack without buffers is near 8 ps.

.. list-table::
   :header-rows: 1

   * - D and logic inputs
     - pins
     - skew, median (ps)
     - nominal skew, median (ps)
     - data delay without buffers, median (ps)
     - below 0 without buffers
   * - D, from an input port
     - 66
     -
     -
     - 278.5 (from the clock edge, with the input delay)
     - 52
   * - D, launch and capture on different gated branches
     - 1
     - 54.4
     - 24.3
     - 64.5
     - 1
   * - D, parting higher in the tree
     - 1
     - 24.4
     - 12.1
     - 26.3
     - 1
   * - logic, from an input port
     - 124
     -
     -
     - 272.7 (as above)
     - 73
   * - logic, one side behind a gate
     - 631
     - 80.6
     - 49.7
     - 144.0
     - 227
   * - logic, two different gates
     - 379
     - 21.7
     - 2.3
     - 38.7
     - 59
   * - logic, sibling leaves or parting higher
     - 183
     - 11.5
     - 4.9
     - 72.3
     - 72

Of the 1,385 D and logic pins, 1,011 lie on paths between different gated branches. The 190 pins on paths from input ports are timed with a minimum input delay of 0 ps at the mean register arrival.

The SRAM inputs need 50 ps of hold, and every SRAM clock arrives after the registers that launch into it. At FF (late SRAM clock against early launch):

.. list-table::
   :header-rows: 1

   * - SRAM
     - clock pin (ps)
     - launching registers, min / median / max (ps)
     - end pins
   * - ``u_capture.u_capture_mem``
     - 280.4
     - 240.7 / 240.7 / 240.7
     - 1
   * - ``u_forward.u_gain_t0_b0``
     - 288.9
     - 207.5 / 208.2 / 209.0
     - 2
   * - ``u_forward.u_gain_t0_b1``
     - 287.8
     - 207.5 / 209.3 / 241.7
     - 6
   * - ``u_forward.u_gain_t1_b0``
     - 286.4
     - 209.0 / 226.1 / 243.2
     - 2
   * - ``u_forward.u_gain_t1_b1``
     - 286.9
     - 207.3 / 209.3 / 249.1
     - 12
   * - ``u_forward.u_gain_t2_b0``
     - 286.4
     - 207.3 / 208.8 / 210.9
     - 28
   * - ``u_forward.u_gain_t2_b1``
     - 285.9
     - 207.3 / 209.1 / 246.4
     - 32
   * - ``u_regressor.u_path_mem``
     - 273.5
     - 222.6 / 223.9 / 239.4
     - 8
   * - ``u_regressor.u_snapshot_mem``
     - 321.7
     - 209.4 / 230.4 / 270.8
     - 30
   * - ``u_rls.u_matrix_mem``
     - 305.9
     - 205.9 / 214.8 / 271.4
     - 72

The SRAM clocks sit on the ungated tree at level 19, while most of their launching registers sit behind gates. 165 of the 193 SRAM end pins have one side behind a gate, with a median skew of 78.8 ps at FF.

Power
-----

``power_groups.py`` splits the sign-off table of the closed block (TT, workload activity) by the clock-network list that ``hold_trace.tcl`` writes. That list (1,408 cells) is the same set as the sign-off run's own clock group, which takes every instance with an output pin on a clock network, so clock gates and dummy loads count as clock network and registers do not.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
   * - clock network
     - 1,408
     - 2.218
     - 2.905
     - 0.008
     - 5.130
   * - registers
     - 12,496
     - 9.019
     - 1.512
     - 0.038
     - 10.570
   * - hold buffers
     - 8,704
     - 0.272
     - 0.172
     - 0.001
     - 0.445
   * - other logic
     - 66,405
     - 5.735
     - 5.487
     - 0.080
     - 11.302
   * - SRAMs (estimate)
     - 10
     - 28.592
     - 0.096
     - 1.289
     - 49.177
   * - all
     - 89,023
     - 45.837
     - 10.172
     - 1.416
     - 76.625

The SRAM row includes 19.2 mW beyond the table's own 29.977 mW. That is the sum of the per-macro figures in the specification's power limits (1.2, 2.5 and 3.5 mW for the three sizes), and it is exactly the difference between the table and the sign-off figure of the SRAMs (49.177 mW). The sign-off report gives clock 5.130 mW, sequential 10.570 mW, combinational 11.747 mW (hold buffers and other logic together) and macros 49.177 mW, 76.625 mW in all, and every group agrees to the last digit. The switching power of the clock pins of the registers is in the clock network row, because the table charges a net to its driver, and their internal power is in the registers row. The 8,704 hold buffers draw 0.6% of the block.

Not done
--------

Only mode ``func`` was read, with ``scan_en`` free. The slack without buffers was not timed on a changed netlist, and each end pin was traced along its one worst hold path only. The nominal skew is not a run without derates. The tree stage's database was read for the tree and the chain counts only. Its hold figures at SS are not quoted. No power run was made, and the SRAM figures rest on their typical-only view and the added per-macro figures, so they are estimates.
