block-3: the keep hook, placement at 0.64, hold ECO, and the whole sign-off runs
===============================================================================

``make signoff BUILD=build/block3 NUM_CORES=10 SIGNOFF_ARGS=--record`` on the RTL frozen at commit c9cf58d, with ``-nordff`` and ``flow/scripts/synth_keep.tcl`` in synthesis (see block-2).

First start: a diverged global placement
----------------------------------------

The first start, at the placement density of 0.65, reached detailed placement at -478 ps (TNS -45,310 ps), against -7.7 ps for block-1 and -5.1 ps for block-2. Global placement had already ended at -1,065 ps (TNS -236,409 ps) and had found 73 long wires. The centroid and spread of each unit's flops showed why: the capture unit's flops spread over 39 um (one standard deviation) in y, against 18 um in block-2, and the RLS lane had moved 100 um west of its matrix memory. The synthesized netlist differs from block-2's by 34 flops and 353 cells only.

Three global placements of the same netlist then ran side by side on 5 threads: a bin grid of 128 x 128 ended at -88 ps, one of 512 x 512 was stopped unfinished, and a density of 0.64 with the placer's own grid ended at -58 ps (TNS -249 ps). The CI rehearsal of commit b82d91c, whose synthesis gives the same netlist, placed it on 8 threads at 0.65 and ended at -1,064.97 ps, the figure of the 10-thread run, and the 10-thread run at 0.64 below ended at the -58.01 ps of the 5-thread one: the result does not depend on the thread count. The flow now places at 0.64 and stops where global placement ends below -300 ps (``3_1_global-diverged.odb``); on the diverged database that check stops as intended. The first start was stopped in its clock-tree stage, and the run began again from an empty build folder.

Second start
------------

Synthesis gave 81,447 cells with 12,496 flops in 3.5 minutes, and the floorplan a core of 225.61 x 112.86 um. The comparison of the placed netlist with the RTL passed on its own (``--only rtl -D layout=3_3_place``, 289 s, one of 39,240 points on random cycles). The stages to detailed routing took 58 minutes:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - hold buffers
     - utilization
   * - global placement, ideal clocks
     - -58.0 ps
     -
     -
     -
   * - detailed placement, ideal clocks
     - -2.8 ps
     -
     -
     - 60%
   * - clock tree and repair, estimated
     - +0.7 ps
     - +3.4 ps
     - 7,802
     - 63%
   * - global route and repair, estimated
     - +0.1 ps
     - +4.1 ps
     - 425 more
     - 63%
   * - detailed route, extracted
     - +15.9 ps
     - -1.9 ps
     -
     - 63%
   * - hold ECO, extracted before the repair
     - +15.9 ps
     - +5.1 ps, estimated on the new nets
     - 28 more
     - 63%

Detailed routing ended with no marker after eight passes in 22 minutes (peak 15.6 GB). The finishing report of that database showed one hold miss at FF, the snapshot memory's ``addr_in[5]`` at -1.9 ps: the SRAM needs 50 ps of hold, and its clock arrives 109 ps after that of the launching flop ``u_rls.u_control.snap_rd_addr[5]``. Since block-1's finishing report had equalled sign-off's slack to the tenth of a ps, the run was stopped before its leakage ECO, and the hold ECO stage (``flow/scripts/hold_eco.tcl``) was added between detailed routing and finishing. On the routed database it extracted the wires, found 28 endpoints below 5 ps, added 28 RVT buffers, legalized them alone, routed their 56 nets again and ended with no router or antenna violation in 18 minutes. ``make signoff`` then went on from the hold ECO.

Finished block and sign-off
---------------------------

The finishing report of the hold-ECO database gave +15.9 ps of setup at SS and +5.1 ps of hold at FF, and the netlist checks of ``make signoff`` passed: the four-state simulation (1,118 checks) and the scan simulation of all nine chains (12,496 flops). The block report (``reports/block.rpt``): die 229.932 x 117.180 um, 63.3% utilization, 66,805 logic cells, 12,567 registers, 937 clock cells, 8,255 hold buffers, 3,121 taps and 307,787 fill cells.

The leakage-recovery ECO passed its own checks at both corners (setup +15.91 to +17.03 ps at SS, hold +5.12 to +5.11 ps at FF, no endpoint below its floor) and moved the mix to 72.2% RVT, 27.3% LVT and 0.5% SLVT. TT leakage fell from 1,394.4 to 1,350.3 uW, of which 1,289 uW are the SRAMs' typical-only estimate.

Both whole sign-off runs, with ``--record``, ended in SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS grado_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS grado_dpd_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - closed block
     - after the ECO
   * - setup at SS, func / shift
     - +15.9 ps / +509.7 ps
     - +17.0 ps
   * - hold at FF
     - +5.1 ps
     - +5.1 ps
   * - port-register skew of ``clk`` at SS (limit 47.05 ps)
     - 42.3 ps
     - 42.3 ps
   * - worst clock-pin slew at TT (limit 60 ps)
     - 41.1 ps
     - 41.1 ps
   * - static IR drop, VDD / VSS (estimate)
     - 2.79% / 2.60%
     - 2.79%
   * - power at TT on the workload (estimate)
     - 76.6 mW
     - 75.9 mW
   * - DRC
     - 0 judged markers; 39,263 in 15 rules that stock blocks break; the deck ran on 56 of the die's 276 windows
     - the same
   * - comparison with the RTL
     - passed, one of 39,240 points on 20,000 random cycles
     - passed
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - the same
   * - coverage, lines / branches
     - 99.6% / 98.8%
     - the same

Every figure that passes through the SRAMs rests on their typical-only views and is an estimate.

Not in one go: this run's ``make signoff`` began from an empty build folder, but it was stopped twice, after the diverged placement and before the leakage ECO, and the flow changed in between (placement density and its stop, the hold ECO stage). Its later stages were rebuilt by the hash stamps from the stage that changed. The final flow has not yet run from an empty build folder to the end in a single call.
