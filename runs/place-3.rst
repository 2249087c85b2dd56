place-3: scan enables connected at stitching
============================================

In place-2 global placement took 20 minutes, three quarters of the landing check's time. A stack sample of the running placer showed it inside the electrical repair of its timing-driven passes, in ``rsz::RepairDesign::repairNet`` and the delay update that follows each repaired net. The largest net in the design was ``scan_en``, with the SE pins of 12,512 scan flops on it, although the flow never times ``scan_en``, so it was the likely cost. The run below confirms it.

Scan replacement now leaves SE open, as it already left SI, and the stitching stage puts every SE pin on ``scan_en`` after global placement. Detailed placement then buffers the net once:

.. code-block:: text

   [INFO RSZ-0038] Inserted 286 buffers in 8 nets.
   [INFO RSZ-0094] Found 14 endpoints with setup violations.
   [INFO RSZ-0051] Resized 71 instances: 0 up, 0 up match, 0 down, 71 VT
   worst slack max 0.11
   worst slack min -4.05
   tns max 0.00
   Design area 15221 um^2 60% utilization.

   unit              wns (ps)  failing  < 50 ps  worst path
   u_forward              0.1        0       19  u_forward.power_rows1[36]$_DFF_P_/QN -> u_forward.u_gain_t0_b0.u_macro/addr_in[0]
   u_regressor            4.4        0       20  u_regressor.u_multiplier.saved_re[53]$_DFF_P_/QN -> u_regressor.u_multiplier.half_re[25]$_DFF_P_/D
   u_rls                 26.0        0       12  u_rls.u_lane.acc_carry_im[43]$_DFF_P_/QN -> u_rls.u_lane.low_im[63]$_DFF_P_/D
   u_table_builder       37.8        0        2  u_table_builder.carry4[5]$_DFF_P_/QN -> u_table_builder.product5[31]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - figure (same RTL and constraints)
     - place-2
     - place-3
   * - global placement time, 8 threads
     - 20 min
     - 5 min
   * - worst setup slack after global placement
     - -20.8 ps
     - -24.1 ps
   * - worst setup slack after detailed placement
     - -4.6 ps
     - +0.1 ps
   * - total negative slack after detailed placement
     - -6.3 ps
     - 0
   * - worst hold slack, ideal clocks, no hold repair
     - -2.4 ps
     - -4.1 ps
   * - design area, macros included
     - 15,138 um2 (59%)
     - 15,221 um2 (60%)
   * - Vt mix, LVT / RVT / SLVT
     - 99.6 / 0.4 / 0.1%
     - 99.5 / 0.4 / 0.1%

The worst path is now the stage-2 address of tap 0's gain table, which meets the macro's 50 ps setup with 0.1 ps to spare, and 19 forward-path endpoints lie within 50 ps. The forward path's final add of stage 5, the worst path of place-2, still lies within that margin. Capture, control and the AHB-Lite slave have no endpoint within 50 ps of failing.

Both databases passed the plan check, ``signoff run --early`` on the stitched one gave PARTIAL with its five checks passing, and ``--only crossings,structure -D layout=3_3_place`` passed both checks on the placed one. Both supply nets were whole after placement. Not checked: clock tree, hold repair, routing, extraction, DRC, LVS and IR drop. Every figure rests on the macros' typical-only timing view, derated by 10%, and is an estimate.
