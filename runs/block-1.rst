block-1: the frozen RTL from synthesis to GDS, and the leakage-recovery ECO
=========================================================================

The first run of the whole flow on the frozen RTL (commit c9cf58d), with the gain macros four M4 tracks apart, the trees without a non-default rule, the scan-chain ends moved after the tree and a 15% slew margin in repair, in ``build/block`` with 10 threads. Synthesis gave 81,194 cells. After the tree the chain ends of seven chains were moved, each to a flop within 10 ps of the mean arrival of the sample registers.

.. code-block:: text

   chain 3 head: u_forward.term_carry4\[19\]$_DFF_P_ (-7.6 ps, 63 um away) for u_rls.u_lane.tree_re\[12\]$_DFF_P_ (-29.5 ps)
   [INFO DRT-0199]   Number of violations = 26571.
   [INFO DRT-0199]   Number of violations = 55.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:56:08, elapsed time = 00:20:21, memory = 13935.08 (MB), peak = 15434.17 (MB)

Detailed routing ended with no marker after eight passes in 20 minutes. The gap between the gain macros removed the five joint markers of post_drt2.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - hold buffers
     - utilization
   * - detailed placement, ideal clocks
     - -7.7 ps
     -
     -
     - 60%
   * - clock tree and repair, estimated
     - +0.2 ps
     - +5.4 ps
     - 7,658
     - 
   * - global route and repair, estimated
     - +1.0 ps
     - +9.4 ps
     - 8,292
     - 63%
   * - detailed route and fill
     -
     -
     -
     - 63.4%

The finished block (``reports/block.rpt`` of the block report) has 88,639 cells without taps and fill, in a die of 229.554 x 117.180 um: 66,830 logic cells, 12,583 registers, 934 clock cells, 8,292 hold buffers, 3,121 taps and 305,883 fill cells. Wire length is 549,176 um on M2 to M7.

The clock report of the routed block gives, for ``clk`` in mode func, a mean insertion delay of 426.6 ps at SS (395.2 to 469.7 ps, 74.5 ps spread) and 267.2 ps at FF, with the SRAMs at 432 to 458 ps at SS. The worst pin slew of the tree is 115.9 ps at SS. ``hclk`` arrives at 90.9 to 95.1 ps at SS.

The first ``make signoff`` stopped at the scan-shift check, whose zero-delay simulation showed four chains 3 to 22 cycles short. The traced chains were whole, and with a 10 ps clock-to-output delay on the flops the same netlist passed (see the netlist checks manual). The second stopped at the ECO's own timing comparison, described below, so the two sign-off runs were started by hand on the same databases.

Leakage-recovery ECO
--------------------

``make eco`` swapped logic cells with slack from LVT to RVT on the routed block, in 14 minutes on 4 threads. No wire changed.

.. code-block:: text

   vt mix of 88639 cells: lvt 45.9%, rvt 53.3%, slvt 0.8%
   leakage 1368.77 uW against 1398.69 uW before, 2.1% less
   vt mix target (rvt at least 30.0%, slvt at most 32.0%): met
   worst slack (ps)                  15.23      16.10
   endpoints below min(start, max(50.0 ps, start wns)) - 0.1 ps: 1
     u_regressor.saturated[15]$_SDFFE_PP0P_/D 80.79 -> 49.69

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - RVT / LVT / SLVT
     - 10.0% / 89.2% / 0.8%
     - 53.3% / 45.9% / 0.8%
   * - TT leakage of the logic cells
     - 109.7 uW
     - 79.8 uW
   * - TT leakage with the SRAMs (estimate)
     - 1,398.7 uW
     - 1,368.8 uW
   * - setup WNS / TNS at SS, func, ECO session
     - +15.23 ps / 0
     - +16.10 ps / 0

The WNS and TNS did not fall, but the ECO's own comparison also holds every endpoint above 50 ps or its starting slack, and one endpoint fell from 80.8 to 49.7 ps. The stage therefore failed, and the hold comparison at FF did not run. The rule is stricter than the specification's, which asks for no loss of WNS, TNS or hold, and it was not relaxed. The SRAM leakage rests on the typical-only views and is an estimate.

Sign-off
--------

Both whole runs were read on the same databases (``signoff run signoff/grado_dpd.toml -D build=build/block --record`` and the same for ``grado_dpd_vt.toml``). The closed block passed 27 checks, among them slack in both modes at every corner, clocks, electrical, routing, DRC, LVS, IR drop, power, equivalence, gate-level simulation, mutants and coverage. It failed rtl, and record only because its pending row had nothing left under it. The ECO's run passed the same checks and frozen, and failed rtl and record.

.. code-block:: text

   fail registers: 1033 of 13753 registers' next states differ from the RTL: u_regressor.u_multiplier.high_im[23], ...
   fail macros: 66 of 520 macro inputs differ from the RTL: u_rls.u_matrix_mem.u_macro/addr_in[0], ...
   SIGNOFF FAIL grado_dpd (not signed off): 27 passed; failed: rtl, record

.. list-table::
   :header-rows: 1

   * - figure
     - closed block
     - after the ECO
   * - setup WNS, func, SS / shift, SS
     - +15.2 / +586.3 ps
     - +16.1 / +557.6 ps
   * - hold WNS, FF
     - +3.1 ps
     - +4.6 ps
   * - port-register skew / clock-pin slew at TT
     - 31.3 ps / 49.0 ps
     - the same
   * - static IR drop
     - 2.79%
     - 2.79%
   * - power / leakage at TT
     - 76.6 / 1.42 mW
     - 76.1 / 1.38 mW
   * - DRC markers judged / in stock rules
     - 0 / 40,533
     - 0 / 40,533

Packing the regressor's arrays removed the misnamed registers, but the rtl comparison still leaves the cone of the regressor's multiplier unmatched, so the arrays were not the whole cause. Power and IR drop rest on the typical-only SRAM views and are estimates.
