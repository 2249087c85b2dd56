release-1.2: release 1.2 from a clean checkout
==============================================

``make signoff NUM_CORES=7 SIGNOFF_ARGS=--release`` in a fresh clone of commit b58824e (``rel13``), beside the specification's limits, with an empty build folder, run once to the end: 190.1 minutes, exit status 0. The RTL is that of commit d67b4d6, whose capture unit marks only a transmit sample that follows a gap (specification, Capture). The flow is that of commit 70d42b7: the tree stage splits a slow net of two or three loads by moving its farthest load to a copy halfway to it, and the hold ECO keeps a free site on either side of each new cell of its repair while it is legalized. Four further DRC draws shared the machine during each sign-off run.

.. code-block:: text

   SIGNOFF PASS grado_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS grado_dpd_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs applied the release bars (``"release": true`` in each ``report.json``). The lock check passed in both runs, and the record check passed against ``runs/signoff.csv`` of the commit (run full-11, 18 of 18 figures within their margins).

Every database from ``3_3_place.odb`` to ``6_final.odb``, the leakage-recovery ECO's ``eco/6_final.def``, the Liberty views, the LEF abstract and the pin table are the same, byte for byte, as those of run full-11, whose stages came from three calls at the same thread count (run record full-11). The GDS files differ only in their time stamps. The figures below are therefore also full-11's.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished after
   * - synthesis
     - 4 min
   * - detailed placement
     - 18 min
   * - clock tree, with its clock reports
     - 41 min
   * - global route
     - 53 min
   * - detailed route
     - 86 min
   * - hold ECO, clock session
     - 102 min
   * - hold ECO, repair session, and finishing
     - 119 min
   * - leakage-recovery ECO
     - 127 min
   * - hand-off views, clock reports, netlist checks, block report
     - 139 min
   * - sign-off of ``grado_dpd``, then of ``grado_dpd_vt``
     - 173 min, 190.1 min

The tree stage inserted 793 hold buffers, global routing 101 and the hold ECO's repair 285, with 13 repair buffers, so the closed block holds 1,179. The hold ECO's clock session added 5 tree cells and routed clean. The repair session routed clean with no ``DRT-1231``. The netlist's scan test passed the nine chains (``SCAN PASS: 9 chains, 12492 flops, lengths 1550 1549 1550 1550 1550 1550 1549 1553 91``, chains 1, 6, 7 and 8 inverted), and the four-state test passed (``FOUR-STATE PASS: 1118 checks, no control output unknown after reset``).

.. code-block:: text

   block grado_dpd, 6_final.odb
     kind         cells   area um2
     logic        66097     7877.8
     register     12563     4586.1
     clock          776      221.2
     hold          1179       85.9
     macro           10     2653.5

Clock trees
-----------

The clock report of ``make signoff`` on the handed-over database (``eco/6_final.odb`` with its SPEF), every tree pin of both trees, in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``clk`` min / mean / max
     - spread
     - SRAM clock pins
     - worst tree slew
     - ``hclk`` min / mean / max
   * - func, SS
     - 314.4 / 341.7 / 365.6
     - 51.2
     - 271 to 323
     - 60.1 (``wire7992/A``)
     - 88.1 / 90.2 / 92.4
   * - func, FF
     - 193.4 / 212.2 / 232.1
     - 38.7
     - 183 to 202
     - 52.4 (``clkbuf_split_55/A``)
     - 51.4 / 53.2 / 55.4
   * - shift, SS
     - 328.5 / 347.4 / 365.6
     - 37.1
     - 271 to 323
     - 60.1
     - 88.1 / 90.2 / 92.4
   * - shift, FF
     - 204.6 / 218.0 / 232.1
     - 27.6
     - 183 to 202
     - 52.4
     - 51.4 / 53.2 / 55.4

The closed block's database reads the same in mode ``func`` at SS. With the limit lowered to 20 ps the report fails on 13,265 tree pins, as ``make signoff`` requires.

Sign-off figures
----------------

Setup at SS reads +19.2 ps and hold at FF +9.9 ps on the closed block, and +20.5 and +10.9 ps after the leakage-recovery ECO. The ECO cut TT leakage from 1,395.9 to 1,348.6 uW and left LVT 26.1%, RVT 73.1% and SLVT 0.7% of 80,615 cells (taps, fill and SRAMs aside). The bench passed its twelve runs (``capture,pairing`` among them), with coverage of 99.6% of lines and 98.8% of branches, and the mutant check passed with survivors 5, 25 and 106. The DRC deck found no judged marker on the 56 windows that the run draws. Static IR drop reads 2.79% on VDD (19.5 mV, at a gain table) and 2.60% on VSS. The port-register skew of ``clk`` reads 23.8 ps at SS (19.2 ps at FF), and the clock-pin slew 45.9 ps at TT.

Workload power at TT of the closed block by group (``flow/scripts/power_groups.py`` on the sign-off run's ``power/instances.tsv`` and the clock cells that ``flow/scripts/hold_trace.tcl`` lists), an estimate:

.. code-block:: text

   group             cells  internal switching   leakage     added  total mW  share
   clock network       849     1.807     2.681     0.006     0.000     4.494   5.9%
   registers         12492     8.981     1.513     0.040     0.000    10.534  13.9%
   hold buffers       1179     0.100     0.049     0.000     0.000     0.150   0.2%
   other logic       66095     5.675     5.437     0.084     0.000    11.197  14.8%
   srams                10    28.592     0.096     1.289    19.200    49.177  65.1%
   total             80625    45.155     9.777     1.419    19.200    75.552

The sign-off run of the ECO's database reads 74.79 mW in all.

Further DRC draws
-----------------

Twelve further draws of the sign-off deck on the handed-over GDS (``signoff run signoff/grado_dpd_vt.toml --only drc --seed N`` for N = 2 to 13, in this run's clone) passed with no judged marker, with 38,659 to 41,210 markers in rules that stock blocks break. ``flow/scripts/drc_windows.py`` counts 231 distinct windows of 276 over the sign-off run's draw and these twelve. Two earlier starts of seeds 10 to 17, eight at once, did not finish: the shell that ran the first was restarted, and the second ran out of memory and was stopped. Seeds 10 to 13 then ran four at a time, and seeds 14 to 17 were not run.

Not checked
-----------

45 of the die's 276 windows of 10 um were not checked by the DRC deck. TT leakage, 1,395.9 uW before the ECO and 1,348.6 uW after it, is 1.4 and 0.1 uW above release 1.0's (1,394.5 and 1,348.5 uW), so the target set for release 1.1, lower than release 1.0, is missed. The cause of the rise was not traced. The SRAM macros are black boxes in the GDS and in LVS. Every figure that passes through them rests on their typical-only views and is an estimate.

Layout
------

The closed block after routing, without its fill (``make picture STAGE=6_final`` on this run's database): the capture memory in the south-west corner, the column of six gain tables east of it, the path table on the south edge, and the snapshot and matrix memories on the north edge.

.. image:: release-1.2.png
