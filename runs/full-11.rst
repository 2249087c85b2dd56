full-11: the capture RTL of commit d67b4d6 closed by stages from several calls, with a new split rule in the tree stage and padding in the hold ECO
===================================================================================================================================================

A clone of main at commit f403389 (the capture RTL of commit d67b4d6, the bench with its ``pairing`` run), with synthesis, floorplan and placement copied from full-8's build folder, so the stages ran from the tree stage on. Its tree stage is that of commit ea679ed (one comment in ``flow/scripts/clock_balance.tcl`` apart), and its hold ECO that of commit 70d42b7, as below. ``make gds views clock-report eco netlist-checks NUM_CORES=7``, then ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record``, which renewed ``runs/signoff.csv``. It is not a release: the stages did not run in one call from an empty build folder. Run release-1.2 later built the same databases in one call (run record release-1.2).

Tree stage and routing
----------------------

The split rounds move the farthest of two or three loads of a slow net to a copy of its driver halfway to it (run record full-8). No net was left over its aim, and the tree stage read 307.5 / 337.6 / 360.7 ps at SS (min, mean, max), a spread of 53.1 ps, 60.2 ps at its worst tree pin, and inserted 793 hold buffers. The SRAM clocks led their launching registers by 25.1 ps (capture memory), 29.8 to 37.7 ps (gain tables and path table) and 62.7 and 71.8 ps (snapshot and matrix memories), against 50 ps planned. Global routing had no overflow and added 101 hold buffers (setup +0.2 ps, hold +7.9 ps on its estimate). Detailed routing ended with no marker, with 558,738 um of wire.

The hold ECO's clock session found nine tree nets over 58 ps on the extracted wires, split five, sized up three capture-buffer gates (``g_entry[57]`` from 71.5 ps) and left ``net7983`` at 58.3 ps. It routed clean with no retry.

The hold ECO's repair session
-----------------------------

The repair added 298 cells (285 hold buffers and 13 repair buffers, against 99 in release 1.1), most of them among the registers of ``u_rls.u_coef`` and ``u_regressor``. In the first attempt, with the released script, the detailed route read 858 markers after its first iteration and 86 after its second, then stopped at a pin without an access point (``DRT-1231`` on ``u_rls.u_coef.committed_im[50]/D``). The retry routed the whole block (27,321 markers after its first iteration) and stayed at 86 from its fifth iteration to its 64th, so the stage stopped:

.. code-block:: text

   hold buffers added: 298
   router violations: 86
   Error: hold_eco.tcl, 286 5_3_hold left 86 router violations and 0 antenna violations

Of the 86 markers, 58 were shorts, 54 of them on M2, each between the net of a new buffer and a net beside it. Two scripts were then tried on the same clock-session database, the repair session alone in each:

.. list-table::
   :header-rows: 1

   * - run
     - change to the repair session
     - markers after the first iterations
     - end
   * - full-11, second attempt
     - each new cell keeps a free site on either side while it is legalized (commit 70d42b7)
     - 822, 65, 56, 0
     - routed clean, no ``DRT-1231``, 15 minutes
   * - full-12 (probe)
     - markers left after a route take the wires off every net they name (119 nets), and the router runs again
     - as the first attempt, then 772 after the retry's first iteration
     - 86 again, stopped by hand

The padding was kept and the retry was not. The rest of the run (finishing, the leakage-recovery ECO, the views and the netlist checks) ran from the second attempt's database.

Closed block
------------

The finishing stage's extraction read setup +19.2 ps at SS and hold +9.9 ps at FF. The leakage-recovery ECO moved them to +20.55 and +10.90 ps, cut TT leakage from 1,395.90 to 1,348.64 uW (3.4%), and left LVT 26.1%, RVT 73.1% and SLVT 0.7% of 80,615 cells.

.. code-block:: text

   block grado_dpd, 6_final.odb
     kind         cells   area um2
     logic        66097     7877.8
     register     12563     4586.1
     clock          776      221.2
     hold          1179       85.9
     macro           10     2653.5

Clock reports of the closed block (``make clock-report``), in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``clk`` min / mean / max
     - spread
     - SRAM clock pins
     - worst tree slew
   * - func, SS
     - 314.4 / 341.7 / 365.6
     - 51.2
     - 271 to 323
     - 60.1 (``wire7992/A``)
   * - func, FF
     - 193.4 / 212.2 / 232.1
     - 38.7
     - 183 to 202
     - 52.4 (``clkbuf_split_55/A``)
   * - shift, SS
     - 328.5 / 347.4 / 365.6
     - 37.1
     - 271 to 323
     - 60.1

The handed-over database reads the same. With the limit lowered to 20 ps the report fails on 13,265 tree pins, as ``make signoff`` requires. The netlist's scan test passed the nine chains (``SCAN PASS: 9 chains, 12492 flops, lengths 1550 1549 1550 1550 1550 1550 1549 1553 91``), four flops fewer than release 1.1, which are the capture unit's window counter.

Sign-off
--------

Both sign-off runs passed. The lock check passed (the clone sat beside the specification's limits), and the record check wrote rather than compared.

.. code-block:: text

   SIGNOFF PASS grado_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS grado_dpd_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS reads +19.2 ps and hold at FF +9.9 ps on the closed block, +20.5 and +10.9 ps after the leakage-recovery ECO, as the finishing stage and the ECO's own sessions read them. The bench passed its twelve runs (``capture,pairing`` among them), with coverage of 99.6% of lines and 98.8% of branches and the mutant survivors of release 1.1 (5, 25 and 106). The DRC deck found no judged marker on the 56 windows that the run draws (40,109 markers in rules that stock blocks break). Static IR drop reads 2.79% on VDD and 2.60% on VSS. The port-register skew of ``clk`` reads 23.8 ps at SS (19.2 ps at FF) and the clock-pin slew 45.9 ps at TT.

Workload power at TT by group (``flow/scripts/power_groups.py``, estimate), in mW:

.. list-table::
   :header-rows: 1

   * - group
     - closed block
     - after the ECO
   * - clock network (849 cells)
     - 4.494
     - 4.494
   * - registers
     - 10.534
     - 10.533
   * - hold buffers (1,179)
     - 0.150
     - 0.150
   * - other logic
     - 11.197
     - 10.441
   * - SRAMs
     - 49.177
     - 49.177
   * - total
     - 75.552
     - 74.794

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.1
     - full-11
   * - hold buffers in the closed block
     - 676
     - 1,179
   * - cells without taps and fill
     - 80,433
     - 80,625
   * - ``clk`` mean insertion delay and spread at SS, handed-over database
     - 339.0 / 56.0 ps
     - 341.7 / 51.2 ps
   * - worst clock-tree slew at SS / FF
     - 59.1 / 53.2 ps
     - 60.1 / 52.4 ps
   * - setup at SS / hold at FF, closed block
     - +20.9 / +9.8 ps
     - +19.2 / +9.9 ps
   * - the same after the ECO
     - +22.9 / +10.8 ps
     - +20.5 / +10.9 ps
   * - workload power at TT: clock network, hold buffers, total (estimate)
     - 4.50, 0.146, 75.77 mW
     - 4.49, 0.150, 75.55 mW
   * - total after the ECO (estimate)
     - 75.00 mW
     - 74.79 mW
   * - TT leakage before and after the ECO (estimate)
     - 1,392.5, 1,345.4 uW
     - 1,395.9, 1,348.6 uW
   * - Vt mix after the ECO (LVT, RVT, SLVT)
     - 26.7%, 72.8%, 0.4%
     - 26.1%, 73.1%, 0.7%
   * - wire length
     - 561,717 um
     - 558,856 um

The figures of the 1.1 targets still hold (hold buffers at most 4,352, at most 85,000 cells, mean at most 360 ps, spread at most 70 ps, tree slew within 63 ps). Setup after the ECO is 2.4 ps below release 1.1's and the hold buffers rose by 503. TT leakage rose by 3.4 uW before the ECO and 3.2 uW after it.

Not done or open
----------------

- Two calls of ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` were started in clean clones and stopped by hand: one on commit f403389, which would have stopped at the tree stage as full-8 did, and one on commit ea679ed, whose tree stage read the same figures as full-11's (337.6 / 53.1 / 60.2 ps) and which was stopped in the hold ECO once full-11's first repair session had failed.
- The run is not a release. Its tree stage ran one comment apart from commit ea679ed, and its repair session ran twice (the first attempt with the script of commit ea679ed).
- Hold buffers rose from 676 to 1,179 (793 in the tree stage, 101 in global routing, 285 in the hold ECO). Where they sit was not counted. The SRAM clock leads fell short of 50 ps on eight SRAMs again.
- The clock-path slew limit holds with 2.9 ps to spare at SS.
- DRC: four further draws of the same deck on the handed-over GDS (``signoff run signoff/grado_dpd_vt.toml --only drc --seed N`` for N = 2 to 5) passed with no judged marker (38,975 to 41,210 markers in rules that stock blocks break). ``flow/scripts/drc_windows.py`` counts 176 distinct windows of 276 over the sign-off run's draw and these four. The other 100 were not checked.
