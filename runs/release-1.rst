release-1: release 1.0 from a clean checkout
============================================

``make signoff BUILD=build/release NUM_CORES=10 SIGNOFF_ARGS=--release`` in a fresh clone of commit ddf43f8, beside the specification's limits, with an empty build folder, run once to the end: 134.6 minutes, exit status 0. Commit ddf43f8 differs from block-5's ea26b27 in the flow by the fixed outline in the settings and the floorplan, the die-area goal of the specification's limits, the clock report of the ECO's database and the pin table among the views. Further DRC draws at 4 threads (below) shared the machine for most of the run.

.. code-block:: text

   SIGNOFF PASS grado_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS grado_dpd_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs applied the release bars (``"release": true`` in each ``report.json``). The lock check ran, since the clone had the specification's limits beside it, and passed (2 of 2 items), and so did the record check against ``runs/signoff.csv`` (18 of 18 figures within their margins). The new goal ``die_area_um2`` passed at 26,943 um2 against at most 26,950 um2.

Stages
------

The fixed outline gave the floorplan of block-5, and every later stage followed it: the DEF of the closed block (``6_final.def``) and that of the ECO (``eco/6_final.def``) are the same as block-5's, line for line. So are the Liberty views, the abstract and the pin table. The ECO's GDS differs from block-5's only in the date fields of its library and structure records (1 BGNLIB and 196 BGNSTR records of 15,046,466), read record by record. The layout picture made from the final database is the same file as ``block-4.png``.

.. list-table::
   :header-rows: 1

   * - stage
     - finished after
   * - synthesis
     - 3 min
   * - detailed placement
     - 14 min
   * - clock tree
     - 19 min
   * - global route
     - 32 min
   * - detailed route
     - 59 min
   * - hold ECO and finishing
     - 74 min
   * - leakage-recovery ECO, hand-off views
     - 88 min
   * - clock reports, netlist checks, block report
     - 104 min
   * - both sign-off runs
     - 134.6 min

The hold ECO added 477 RVT buffers (``hold buffers added: 477``). The netlist's scan test passed the nine chains (``SCAN PASS: 9 chains, 12496 flops, lengths 1550 1551 1550 1551 1551 1550 1551 1551 91``), and the four-state test passed (``FOUR-STATE PASS: 1118 checks``).

Figures
-------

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
     - 0 judged markers, 39,277 in 15 rules that stock blocks break, 56 of 276 windows
     - the same
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - the same
   * - coverage, lines / branches
     - 99.6% / 98.8%
     - the same
   * - die, cells without taps and fill, utilization
     - 229.932 x 117.180 um, 89,013, 63.4%
     - the same
   * - TT leakage (SRAMs 1,289 uW, estimate)
     - 1,394.5 uW
     - 1,348.5 uW
   * - Vt mix, LVT / RVT / SLVT
     - 89.1% / 10.4% / 0.5%
     - 25.5% / 74.0% / 0.5%

The clock insertion delays of the ECO's database (``reports/clock_eco_6_final_func_*.tsv``) are in the integration notes. Every figure that passes through the SRAMs rests on their typical-only views and is an estimate.

Further DRC draws
-----------------

The sign-off run's DRC deck draws 56 of the die's 276 windows of 10 um. To check more of the die, ``signoff run signoff/grado_dpd_vt.toml --only drc --seed N -j 4`` ran on the ECO's GDS of run block-5, which holds the same layout as release-1's (above), once for each seed from 2 to 24. Each of the 23 draws passed with 0 judged markers. Counted by the place of each window's cut layout (``flow/scripts/drc_windows.py``, an approximate count), the sign-off run's draw and these 23 together checked 243 of the 276 windows. Seeds 2 to 12 reached 229 windows, and seeds 13 to 24 added only 14 more.

The other 33 windows were never drawn and were not checked. 29 of them lie over the SRAM macros, which have no layout in the kit and are black boxes in the GDS (the capture memory in the south-west corner, the gain-table column, the path table, and the snapshot and matrix memories on the north edge), and 4 lie at the south-east corner.
