place-2: first full run to detailed placement
=============================================

The whole RTL, with the reset unit launching the ``hresetn`` crossing from an ``hclk`` register, ran from synthesis through detailed placement with scan flops, clock gates, 5% OCV, 10% on the macros and 28 ps of setup uncertainty, at SS with ideal clocks and placement parasitics. The same inputs gave identical figures with 2 and with 8 threads.

.. code-block:: text

   [INFO RSZ-0094] Found 12 endpoints with setup violations.
   [INFO RSZ-0051] Resized 45 instances: 0 up, 0 up match, 0 down, 45 VT
   worst slack max -4.58
   worst slack min -2.40
   tns max -6.33
   Design area 15138 um^2 59% utilization.

   unit              wns (ps)  failing  < 50 ps  worst path
   u_forward             -4.6        2       22  u_forward.term_carry4[101]$_DFF_P_/QN -> u_forward.term5[127]$_DFF_P_/D
   u_regressor            0.9        0       16  u_regressor.u_multiplier.saved_re[3]$_DFF_P_/QN -> u_regressor.u_multiplier.half_re[25]$_DFF_P_/D
   u_rls                  7.0        0       12  u_rls.u_coef.add_term_re[0]$_DFF_P_/QN -> u_rls.stop$_SDFF_PP0_/D
   u_table_builder       19.0        0        4  u_table_builder.sum4[5]$_DFF_P_/QN -> u_table_builder.product5[31]$_DFF_P_/D

The placement target, a worst setup slack no worse than -47 ps, is met with 42 ps to spare. The worst path is the forward path's final add of stage 5, whose carry runs through a ripple of nine MAJx2 cells (889.5 ps of arrival against 885 ps required). A parallel-prefix form of that adder in the RTL would remove it. Capture, control and the AHB-Lite slave have no endpoint within 50 ps of failing. The crossings and the reset input all meet their 941 ps bound, the tightest (from ``rst_n``) by 492 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - detailed placement
   * - worst setup slack, SS
     - -20.8 ps
     - -4.6 ps
   * - total negative slack
     - -38.1 ps
     - -6.3 ps
   * - worst hold slack, ideal clocks, no hold repair
     - not read
     - -2.4 ps
   * - cells, taps aside
     - 78,575
     - 78,788
   * - Vt mix, LVT / RVT / SLVT
     - 99.6 / 0.4 / 0.0%
     - 99.6 / 0.4 / 0.1%

After stitching and before repair the worst slack was -79.3 ps, on the unbuffered scan connections that the flow times at the functional period. Electrical repair removed it.

The plan check passed on both databases, ``signoff run --early`` gave PARTIAL with lock, placement (taps), sdc, constrained and exceptions passing, and ``--only crossings,structure`` on the placed database passed once ``ahb_htrans[0]`` was listed as an unread input. The power grid check found both nets whole after placement. Not checked here: clock tree, hold repair, routing, parasitic extraction, DRC, LVS and IR drop. Every figure rests on the macros' typical-only timing view, derated by 10%, and is an estimate.
