post_grt: global route of the full design
=========================================

Global routing of ``4_cts.odb`` (88,048 cells) at a 25% capacity reduction on M2 to M7 converged after three extra iterations with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              597409        312702           52.34%             0 /  0 /  0
   M3              835760        302575           36.20%             0 /  0 /  0
   M4              642212        207189           32.26%             0 /  0 /  0
   M5              645498         44194            6.85%             0 /  0 /  0
   M6              439527         75305           17.13%             0 /  0 /  0
   M7              442968          2635            0.59%             0 /  0 /  0
   Total          3603374        944600           26.21%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 696878 um

Repair on the routed parasitics found 60 setup endpoints and 892 hold endpoints, inserted 911 more RVT hold buffers, and routed the changes again with no overflow. The antenna check found 0 net and 0 pin violations.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (placement estimate)
     - after global route and repair
   * - setup WNS at SS
     - -0.1 ps
     - -0.1 ps
   * - setup TNS at SS
     - -0.1 ps
     - -0.1 ps
   * - hold WNS at FF
     - 4.9 ps
     - 9.1 ps
   * - setup WNS at FF
     - 269.3 ps
     - 263.0 ps
   * - hold buffers, cumulative
     - 7,038
     - 7,949
   * - overflow
     - not routed
     - 0
   * - cell area, utilization
     - 16,122 um2, 63%
     - 16,190 um2, 64%
   * - Vt mix (LVT, RVT, SLVT)
     - 90.6%, 8.6%, 0.8%
     - 89.6%, 9.6%, 0.9%

The one failing endpoint is ``u_control.snapshot_valid$_SDFF_PP1_/D`` at -0.09 ps in ``clk``. The worst hold endpoints at FF are scan inputs of the capture buffer (9.1 ps) and the write data of the snapshot memory (10.0 ps). The ``clk`` gates are clocked early: ``u_rls.u_engine_gate.u_icg/CLK`` sees 179 ps against 472 ps at the latest flop at SS, so the enable paths of the gates have about 290 ps less than a period, and they met.

Setup stood within 5% of the period and the route had no overflow, so detailed routing followed. These figures use global-route parasitics, and only the sign-off extraction decides timing.
