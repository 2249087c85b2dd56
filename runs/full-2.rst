full-2: first full run of the tree plan
=======================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 4cd8211 (the flow of c9b3583) with one change made in the clone only: ``set_max_transition -clock_path 85 [all_clocks]`` in ``flow/constraints/common.sdc``. Empty build folder, run once to the end: synthesis at 12:50, the two sign-off runs done at about 16:05. The RTL is the one frozen at commit c9cf58d. An earlier run of the flow of f2220ba (full-1) was cut off by a machine change after detailed routing and left no record.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - hold buffers
   * - clock tree and repair, estimated
     - -1.2 ps (TNS -1.7 ps)
     - +4.9 ps
     - 1,057
   * - global route and repair, estimated (overflow 0)
     - -0.1 ps
     - +8.7 ps
     - 86 more
   * - detailed route, extracted (no router or antenna violation)
     - +12.8 ps
     - +4.6 ps
     -
   * - hold ECO, new nets estimated
     - +12.8 ps
     - +10.0 ps
     - 70 more (72 endpoints below 10 ps)
   * - finishing, extracted
     - +12.8 ps
     - +9.4 ps
     -

The tree stage and global route gave cts-1's figures for cts6 to the tenth of a ps and to the buffer. The scan shift simulation of the netlist passed the nine chains (lengths 1,550 and 1,551 in ``clk``, 91 in ``hclk``; chains 1, 3, 4, 6, 7 and 8 inverted, as in release 1.0), the four-state test passed (1,118 checks), and ``make clock-report-lowered`` failed as it must (``13217 clock-tree pins over the clock-path slew limit`` at 20 ps).

Clock tree, tree stage against the closed block
-----------------------------------------------

``clock_report.tcl``, mode ``func``, estimated parasitics at the tree stage (``4_cts.odb``) and the extracted SPEF on ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - database, corner
     - ``clk`` min / mean / max
     - spread
     - SRAM clock pins
     - worst tree slew
   * - ``4_cts.odb``, SS
     - 314.9 / 335.1 / 366.1 ps
     - 51.2 ps
     - 277 to 347 ps
     - 72.2 ps
   * - ``6_final.odb``, SS
     - 312.2 / 334.4 / 365.3 ps
     - 53.1 ps
     - 273 to 340 ps
     - 73.0 ps
   * - ``6_final.odb``, FF
     - 184.7 / 204.0 / 230.5 ps
     - 45.8 ps
     - 179 to 210 ps
     - 69.5 ps

The growth from the tree stage to the closed block is -0.7 ps of mean insertion delay and +1.9 ps of spread at SS: the tree is not changed after its stage, and the estimate with clock wires at M5 matches the extraction, as diagnosis-1 found for release 1.0. The 36 ps of mean and 25 ps of spread that release 1.0 was quoted as gaining came from comparing different netlists.

The power run's clock list holds 784 cells (``hold_trace.tcl`` at FF on the closed block), against 1,408 in release 1.0. In ``clk``: 435 ``BUFx12f_ASAP7_75t_L``, 266 ``BUFx16f_ASAP7_75t_L`` leaves, 71 clock gates, one ``BUFx6f_ASAP7_75t_SL`` and one ``BUFx12f_ASAP7_75t_SL``; by kind, the port buffer, 2 long-wire buffers, 8 delay buffers, 682 tree buffers, 71 gates and 10 SRAM feeds. ``hclk`` has 10 ``BUFx12f_ASAP7_75t_L``. ``clk`` registers sit 9 to 11 levels below the port (mean 10.1).

Block and power
---------------

Block report of ``6_final.odb``: 80,912 cells without taps and fill (66,411 logic, 12,567 registers, 711 clock, 1,213 hold, 10 macros, as the block report sorts them), utilization 61.0%. ``power_groups.py`` on the sign-off run's table (TT, workload activity, estimate) with the clock list of ``hold_trace.tcl``:

.. code-block:: text

   group             cells  internal switching   leakage     added  total mW  share
   clock network       784     1.539     2.575     0.005     0.000     4.119   5.5%
   registers         12496     9.096     1.522     0.039     0.000    10.657  14.1%
   hold buffers       1213     0.088     0.049     0.000     0.000     0.137   0.2%
   other logic       66409     5.734     5.518     0.080     0.000    11.332  15.0%
   srams                10    28.592     0.098     1.289    19.200    49.179  65.2%
   total             80912    45.049     9.762     1.413    19.200    75.424

Against release-1: clock network 5.13 to 4.12 mW, hold buffers 0.445 to 0.137 mW, total 76.6 to 75.4 mW. The leakage-recovery ECO took TT leakage from 1,392.7 uW to 1,345.5 uW (release-1: 1,394.5 and 1,348.5 uW), with setup at SS from +12.8 ps to +14.7 ps and the Vt mix at LVT 26.8%, RVT 72.8%, SLVT 0.4%. Every figure that passes through the SRAMs is an estimate.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL grado_dpd (not signed off): 25 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   fail slew/func/SS: 19 pins over; worst _112518_/A 0.3839 ns (at most 0.32), u_rls.d_im[265]$_DFFE_PP_/SI 0.3476 ns (at most 0.32)
   FAIL  clocks       fail slew/func/TT: 68.536 ps (at most 60), u_rls.u_lane.tree_re[99]$_DFF_P_/CLK; 40 of 12496 pins over

The ECO configuration failed the same two checks. Sign-off read setup +12.8 ps at SS and hold +10.0 ps at FF on the closed block. Both failures are new against release 1.0:

- Clock-pin slew. The worst register clock pin read 72.9 ps at SS in the flow's clock report, 68.8 ps at FF and 68.5 ps at TT in sign-off. It sits at the far end of a leaf wire, where the slew at SS is 1.06 times that at TT, not the 1.42 of a buffer's output on which the 85 ps limit was derived. The SS limit that keeps these pins within 60 ps at TT is 63 ps, and the tree must be built below it (design review, finding C6). 40 register clock pins were over 60 ps at TT, on the leaves of ``u_forward.partial3``, ``u_rls.u_lane.tree_re`` and ``u_control``. The limit of 85 ps was not committed.
- Data-pin slew. The 19 pins lie on three nets: those of the ``SDFHx1`` outputs ``u_rls.u_lane.issue_preload_im[25]`` (fanout 2, one load a scan input) and ``u_rls.u_lane.issue_x_re_inverted[26]`` (fanout 15), and the net into the scan input ``u_rls.d_re[25]``, whose driver was not looked up. On the extracted wires their pins read up to 384 ps against the libraries' 320 ps at SS, where the placement estimate read 216 ps, so the repair of the earlier stages, with its 15% margin, did not see them (finding C7).

Setup, at +12.8 ps, is 2.8 ps under release 1.0's +15.6 ps. The hold ECO's log already showed it on the extracted wires of the routed block. The hold ECO stage of the later flow repairs all three on the extracted wires. Run again on this run's routed database (``5_2_route.odb`` and its extraction) it found 19 pins over a limit and left none (3 cells resized, 13 buffers in 14 nets), then 7 setup endpoints below its 20 ps margin, which 45 swaps from LVT to SLVT and one up-size took to +20.3 ps, then 72 hold endpoints below 10 ps, with hold at +10.0 ps on the new nets' estimate.
