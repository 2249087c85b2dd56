release-1.1: release 1.1 from a clean checkout
==============================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` in a fresh clone of commit d893a89 (``rel11``), with an empty build folder, run once to the end: 199.6 minutes, exit status 0. The RTL is that of release 1.0 (frozen at commit c9cf58d) and the testbench and its cases are those of release 1.0. The flow differs from release 1.0's in the tree stage (a tree built to the plan of the implementation manual, split to a slew aim on leaf nets timed at their extracted resistance, SRAM clocks led ahead of their launching registers, chains stitched again in tree order), in the clock-path slew limit of 63 ps in the constraints, and in the hold ECO, which mends tree nets over 58 ps on the extracted wires in a session of its own before the repairs. Run full-7 (``NUM_CORES=6``) shared the machine for the whole run.

.. code-block:: text

   SIGNOFF PASS grado_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS grado_dpd_vt: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Both runs applied the release bars (``"release": true`` in each ``report.json``), and the record check passed against ``runs/signoff.csv`` of the commit (run full-5, 18 of 18 figures within their margins). The clone was not placed beside the specification's limits, so the lock check had nothing to compare and reads N/A in both runs, where release-1's passed. A second call of the same command on the same commit, in a fresh clone beside those limits (``rel11b``) from an empty build folder, took 230.1 minutes with exit status 0, with DRC draws sharing the machine. Its lock check passed in both runs (3 of 3 items and 2 of 2 items), every other check passed, the record check included, and every figure of its ``report.json`` files but the simulation time equals the first call's. Its ``6_final.def`` and ``eco/6_final.def`` are the same as the first call's, line for line.

.. code-block:: text

   SIGNOFF PASS grado_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS grado_dpd_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished after
   * - synthesis
     - 3 min
   * - detailed placement
     - 16 min
   * - clock tree
     - 33 min
   * - global route
     - 43 min
   * - detailed route
     - 77 min
   * - hold ECO, clock session (with the retry below)
     - 119 min
   * - hold ECO, repair session, and finishing
     - 134 min
   * - leakage-recovery ECO
     - 141 min
   * - hand-off views, clock reports, netlist checks, block report
     - 164 min
   * - sign-off of ``grado_dpd``, then of ``grado_dpd_vt``
     - 177 min, 199.6 min

The tree stage inserted 540 hold buffers, global routing 37 and the hold ECO 99, so the closed block holds 676. The hold ECO's clock session split ``clknet_split_45`` (67.7 ps at SS extracted, its farthest load to a copy) and ``clknet_split_20`` (60.8 ps, two of four loads) and sized up three clock gates. Its detailed route stopped once at a pin without an access point (``DRT-1231`` on the scan enable of ``u_capture.u_buffer.g_entry[24].stored[8]``, a net it had not touched); the retry of the stage routed that net again, and the router then worked over the whole block (26,228 markers after its first pass, none at the end), which cost about 30 minutes, as on full-6. The netlist's scan test passed the nine chains (``SCAN PASS: 9 chains, 12496 flops, lengths 1550 1551 1550 1549 1551 1550 1551 1553 91``), and the four-state test passed (``FOUR-STATE PASS: 1118 checks``).

Clock trees
-----------

The clock report of ``make signoff`` on the handed-over database (``eco/6_final.odb`` with its SPEF), every tree pin of both trees:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``clk`` min / mean / max
     - spread
     - SRAM clock pins
     - worst tree slew
   * - ``func``, SS
     - 307.0 / 339.0 / 363.0 ps
     - 56.0 ps
     - 252 to 316 ps
     - 59.1 ps (``clkbuf_0_u_capture.u_buffer.g_entry[10].entry_clk/A``)
   * - ``func``, FF
     - 186.8 / 209.5 / 234.0 ps
     - 47.3 ps
     - 167 to 200 ps
     - 53.2 ps (``clkbuf_leaf_22_clk_regs/A``)
   * - ``shift``, SS
     - 323.3 / 337.3 / 360.3 ps
     - 37.0 ps
     - 252 to 316 ps
     - 59.1 ps
   * - ``shift``, FF
     - 199.4 / 212.1 / 234.0 ps
     - 34.6 ps
     - 167 to 200 ps
     - 53.2 ps

``hclk`` reads 89.8 / 92.4 / 95.2 ps at SS and 52.3 / 54.6 / 57.2 ps at FF, worst tree slew 34.3 ps. The tree stage's estimate had read 311.0 / 340.7 / 371.0 ps and a spread of 60.1 ps at SS, so the mean moved by 1.7 ps and the spread by 4.1 ps from the tree stage to the handed-over database. With the limit lowered to 20 ps, the same report fails on the closed block with 13,194 tree pins over (``clock_lowered.log``), as ``make signoff`` requires. Sign-off read 49.1 ps of clock-pin slew at TT (``u_forward.sample_q[3]$_DFF_P_/CLK``, limit 60 ps) and a port-register skew of 21.4 ps at SS (23.8 ps at FF, limit 47.05 ps).

Figures
-------

Sign-off figures of ``grado_dpd`` (closed block) and ``grado_dpd_vt`` (after the leakage-recovery ECO), against release-1 and the targets of release 1.1. The power split is that of ``flow/scripts/power_groups.py`` on each sign-off run's per-instance table, with the clock cells that ``hold_trace.tcl`` lists on the closed block (the ECO changes cell flavours only). Every figure that passes through the SRAMs rests on their typical-only views and is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
     - release-1.1
     - 1.1 target
   * - hold buffers in the closed block (block report)
     - 8,704
     - 676
     - at most 4,352
   * - cells without taps and fill
     - 89,013
     - 80,433
     - at most 85,000
   * - ``clk`` mean insertion delay at SS, handed-over database
     - 432.9 ps
     - 339.0 ps
     - at most 360 ps
   * - ``clk`` flop spread at SS
     - 110 ps
     - 56.0 ps
     - at most 70 ps
   * - worst clock-tree slew, every tree pin, SS and FF, both modes
     - not limited
     - 59.1 ps at SS, 53.2 ps at FF
     - within 63 ps
   * - setup at SS (``func``) / hold at FF, closed block
     - +15.6 / +9.1 ps
     - +20.9 / +9.8 ps
     - not worse
   * - setup / hold after the ECO
     - +17.0 / +9.7 ps
     - +22.9 / +10.8 ps
     - not worse than the 1.1 closed block
   * - clock network power at TT, closed block / after the ECO
     - 5.1 mW / not split
     - 4.50 / 4.50 mW
     - lower
   * - hold-buffer power at TT, closed block / after the ECO
     - 0.45 mW / not split
     - 0.146 / 0.146 mW
     - lower
   * - total power at TT, closed block / after the ECO
     - 76.6 / 75.9 mW
     - 75.77 / 75.00 mW
     - lower
   * - TT leakage, closed block / after the ECO
     - 1,394.5 / 1,348.5 uW
     - 1,392.5 / 1,345.4 uW
     - lower
   * - Vt mix after the ECO, LVT / RVT / SLVT
     - 25.5% / 74.0% / 0.5%
     - 26.7% / 72.8% / 0.4%
     - SLVT at most 32%, RVT at least 30%
   * - port-register skew of ``clk`` at SS / clock-pin slew at TT
     - 42.3 / 41.1 ps
     - 21.4 / 49.1 ps
     - 47.05 / 60 ps
   * - static IR drop, VDD / VSS
     - 2.79% / 2.60%
     - 2.79% / 2.60%
     - at most 3%
   * - DRC on the drawn windows
     - 0 judged markers, 56 of 276 windows
     - 0 judged markers (39,341 in 15 rules that stock blocks break), 56 of 276 windows
     - clean
   * - mutants, all / control; coverage, lines / branches
     - 28 of 30 / 19 of 20; 99.6% / 98.8%
     - the same
     - 26 of 30 / 14 of 20; 90%
   * - utilization routed, wire length
     - 63.4%, not recorded here
     - 60.9%, 561,717 um
     -

Every target of release 1.1 is met. The clock network is the group of 833 cells that ``hold_trace.tcl`` lists as clock cells, and its power equals the sign-off tool's clock figure (4.499 mW). The ECO's own reports (``eco/timing.rpt``, ``eco/leakage.rpt``) read setup +20.90 to +22.93 ps and hold +9.84 to +10.83 ps against the closed block, no new slew or capacitance miss, and leakage 3.4% lower.

Power at TT on the workload by group, closed block:

.. code-block:: text

   group             cells  internal switching   leakage     added  total mW  share
   clock network       833     1.799     2.694     0.005     0.000     4.499   5.9%
   registers         12496     9.059     1.526     0.039     0.000    10.623  14.0%
   hold buffers        676     0.094     0.052     0.000     0.000     0.146   0.2%
   other logic       66418     5.732     5.516     0.080     0.000    11.329  15.0%
   srams                10    28.592     0.094     1.289    19.200    49.175  64.9%
   total             80433    45.277     9.882     1.413    19.200    75.772

What stays open
---------------

- Hold at FF reads +9.8 ps in sign-off against +11.0 ps in the finishing stage's own extraction, 1.2 ps apart (full-5: 0.1 ps). The margin of 11 ps in the hold ECO left 0.7 ps above release-1's +9.1 ps.
- The clock-path limit holds with 3.9 ps to spare at SS. The worst pin at SS is the input of the first buffer below a capture-memory clock gate, and at FF that of ``clkbuf_leaf_22_clk_regs``, which the hold ECO's copy drives alone.
- SRAM clock leads at SS on the tree stage: 28 to 44 ps on eight SRAMs and 72 and 97 ps on the snapshot and matrix memories, against about 50 ps planned (run record full-6).
- The hold ECO's retry at a pin without an access point routes the whole block again, as above. It ended clean, but it costs about 30 minutes, and the whole block's wires were routed again in that pass.
- The DRC deck of the sign-off runs checked 56 of the die's 276 windows. Eight further draws of the same deck (``signoff run signoff/grado_dpd_vt.toml --only drc --seed N -j 3``, N from 2 to 9, each with its own ``--out``) on the ECO's GDS of this run passed with 0 judged markers (37,895 to 40,992 markers in 15 to 17 rules that stock blocks break). Counted by the place of each window's cut layout (``flow/scripts/drc_windows.py``, an approximate count), the sign-off draw and these eight checked 219 of the 276 windows, and the other 57 were not checked.
- The sign-off notes that stop short of a proof are those of release 1.0 and are listed in the README.

The layout of the closed block without its fill, written by ``make picture STAGE=6_final`` (macros dark, flops in a deeper blue than other cells, M9 supply straps in tan, pins in red). Floorplan, macros and pins are those of release 1.0.

.. image:: release-1.1.png
