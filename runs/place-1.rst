place-1: scan enable timed as data
==================================

The first full-size run reached scan stitching after global placement with a worst setup slack of -2,106 ps at SS. Every failing endpoint was the SE pin of a scan flop or a clock gate, reached from ``scan_en``:

.. code-block:: text

       13   16.7   26.1   41.8 2962.3 v load_slew2667/Y (BUFx10_ASAP7_75t_L)
                   29.1    4.8 2967.1 v u_regressor.u_multiplier.saved_im[41]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                               2967.1   data arrival time
                               -2106.5   slack (VIOLATED)

   unit                wns (ps) endpoints  worst path
   u_regressor          -2106.5      1969  scan_en -> u_regressor.u_multiplier.saved_im[41]$_DFF_P_/SE
   u_forward            -2081.5      2189  scan_en -> u_forward.rounded7[26]$_DFF_P_/SE
   u_capture            -1701.5      2474  scan_en -> u_capture.u_buffer.g_entry[17].stored[2]$_DFF_P_/SE

The flow removes the case analysis on ``scan_en`` so that the scan inputs are timed, but that also timed ``scan_en`` itself as a 941 ps input with 12,589 loads. The timing-driven placer's electrical repair then strung about 60 buffers in a line to meet slew, and those paths hid every functional one. Sign-off holds ``scan_en`` constant in both modes, so its own edges are never timed there.

The flow now adds ``set_false_path -from [get_ports scan_en]`` after it removes the case analysis. The sign-off constraints are unchanged.

.. list-table::
   :header-rows: 1

   * - figure at global placement (SS)
     - before
     - after
   * - worst setup slack, ``clk``
     - -2,106.5 ps
     - -7.2 ps
   * - failing ``clk`` endpoints outside the crossings
     - 11,819
     - 1
   * - worst crossing path, ``hresetn`` to ``u_reset.u_bridge_sync``
     - -142.4 ps
     - -142.4 ps

The "after" column was read from the same placed database with the changed constraints, so the buffer chain is still in it. The crossing from ``hresetn`` was not a placement problem, because the 1.0 ns AHB-Lite input delay of the port alone exceeded the 941 ps crossing bound. The reset unit now registers ``hresetn`` in ``hclk`` (``u_reset.hresetn_held``) before ``u_reset.u_bridge_sync`` takes it into ``clk``, and place-2 has no failing crossing.
