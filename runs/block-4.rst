block-4: one call of make signoff from a clean checkout
========================================================

``make signoff BUILD=build/block4 NUM_CORES=10 SIGNOFF_ARGS=--record`` in a fresh clone of commit 3494bfe, with no build folder, run once to the end without a stop or a restart: 132.5 minutes, exit status 0. The RTL is the one frozen at commit c9cf58d. The flow differs from block-3's final flow in three points: the hold ECO aims at 10 ps instead of 5 ps, the slack printout and the route-violation stop are one procedure each in ``open.tcl``, and the hand-off views are written from the leakage-recovery ECO's database.

Stages
------

Synthesis, floorplan and placement gave block-3's figures to the hundredth of a ps (-58.01 ps after global placement, -2.84 ps after detailed placement), and the clock tree, global route and detailed route gave its figures to the tenth.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - setup WNS at SS
     - hold WNS at FF
     - hold buffers
     - utilization
   * - synthesis
     - 3.5 min
     -
     -
     -
     -
   * - detailed placement, ideal clocks
     - 14 min
     - -2.8 ps
     -
     -
     - 60%
   * - clock tree and repair, estimated
     - 19 min
     - +0.7 ps
     - +3.4 ps
     - 7,802
     - 63%
   * - global route and repair, estimated
     - 33 min
     - +0.1 ps
     - +4.1 ps
     - 425 more
     - 63%
   * - detailed route, extracted
     - 62 min
     - +15.9 ps
     - -1.9 ps
     -
     - 63%
   * - hold ECO, new nets estimated
     - 76 min
     - +15.9 ps
     - +10.0 ps
     - 477 more
     - 63%
   * - finishing, extracted
     - 78 min
     - +15.6 ps
     - +9.1 ps
     -
     - 63.4%

Detailed routing ended with no marker in 24 minutes (peak 15.8 GB). At the 10 ps margin the hold ECO found 480 endpoints below it at FF, against 28 below 5 ps on block-3. The repair's table names among them scan inputs of the capture buffer's flops, data and scan inputs of the coefficient registers, and pins of the snapshot memory. It added 477 RVT buffers, routed their 950 nets again with no router or antenna violation, and took 14 minutes. Its log line ``hold buffers added: 3`` was wrong: the repair's own count (RSZ-0032) said 3 as well, while the repair table and the database show 477 new cells. The script now counts the new instances itself.

The leakage-recovery ECO, the hand-off views, the clock reports and the ECO's own timing checks then took 20 minutes, the netlist checks 6 (four-state simulation; scan simulation of the nine chains, 12,496 flops, lengths 1550 and 1551 in ``clk`` and 91 in ``hclk``; block report), and the two sign-off runs 28 minutes, 13 and 15.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS grado_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS grado_dpd_vt: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check was not applicable in the clone, which has no copy of the specification's limits beside it. Run from the project's working copy at the same commit, ``signoff run signoff/grado_dpd.toml --only lock`` passed (2 of 2 items).

.. list-table::
   :header-rows: 1

   * - figure
     - closed block
     - after the ECO
   * - setup at SS, func / shift
     - +15.6 ps / +509.7 ps
     - +17.0 ps / +459.4 ps
   * - hold at FF
     - +9.1 ps
     - +9.7 ps
   * - port-register skew of ``clk`` at SS (limit 47.05 ps)
     - 42.3 ps
     - 42.3 ps
   * - worst clock-pin slew at TT (limit 60 ps)
     - 41.1 ps
     - 41.1 ps
   * - static IR drop, VDD / VSS (estimate)
     - 2.79% / 2.60%
     - 2.79% / 2.60%
   * - power at TT on the workload (estimate)
     - 76.6 mW
     - 75.9 mW
   * - DRC
     - 0 judged markers; 39,277 in 15 rules that stock blocks break; the deck ran on 56 of the die's 276 windows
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

The block report (``reports/block.rpt``): die 229.932 x 117.180 um, 63.4% utilization, 89,013 cells without taps and fill (66,805 logic, 12,567 registers, 937 clock cells, 8,704 hold buffers), 3,121 taps and 306,674 fill cells, 16,146 um2 of cells with the macros.

The leakage-recovery ECO passed its own checks at both corners (setup +15.61 to +16.96 ps at SS, hold +9.14 to +9.71 ps at FF) and moved the mix from 89.1% LVT, 10.4% RVT and 0.5% SLVT to 25.5% LVT, 74.0% RVT and 0.5% SLVT. TT leakage fell from 1,394.5 to 1,348.5 uW, of which 1,289 uW are the SRAMs' typical-only estimate.

Every figure that passes through the SRAMs rests on their typical-only views and is an estimate.

The layout after routing, without its fill:

.. image:: block-4.png
