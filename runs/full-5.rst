full-5: leaf nets timed on their extracted resistance, and a clock step in the hold ECO
=====================================================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clone of main with one commit made in the clone only: ``set_max_transition -clock_path 63 [all_clocks]`` in ``flow/constraints/common.sdc``, as the implementation manual (Clock tree plan) derives it; that line is on main since commit e307dc7. Synthesis, floorplan and placement were taken from full-4's build folder, whose constraints held the same limit (the stages' hashes are of their inputs' content, so make reran from the tree stage). The tree stage ran twice and the hold ECO three times, as the flow on main was corrected (below). The kept run is the second tree stage (commit 524c180) with the hold ECO and every later stage of commit eedde80, in a second clone (``full5b``) that took the first clone's routed database; it renewed ``runs/signoff.csv``, and both sign-off runs passed.

Leaf wire probe
---------------

Before the run, the tree stage's estimate was compared with extraction, net by net, on two routed databases: full-4's (``4_cts.odb`` on the platform's estimate against ``5_2_route.odb`` with the hold ECO's SPEF) and trial 5's (``5_2_route.odb`` on the estimate against the same database with its SPEF). A script read, for every clock net, the worst slew at SS over its input pins, its driver and its loads; a second one summed each net's routed length by layer, and the SPEF's resistance of each net was summed. Nothing of it is in the flow; the figures below are those of the probe's own output.

.. list-table::
   :header-rows: 1

   * - nets of full-4
     - extracted less estimated slew, median / largest
     - extracted resistance, median (ninth decile)
     - layers
   * - 270 leaf nets (``BUFx16f``)
     - +4.7 / +23.5 ps
     - 73 (80) ohm/um, over 268 nets of 10 um or more
     - M2 and M3, about 130 vias a net
   * - 465 nets between buffers
     - +2.4 / +14.9 ps
     - 28 ohm/um
     - M4 to M7
   * - 71 clock-gate outputs
     - +2.6 / +8.2 ps
     -
     -

On the four leaves compared pin by pin (``clknet_leaf_15_clk_regs``, ``_24_``, ``_13_`` and ``clknet_leaf_46_u_rls.engine_clk``), wire capacitance was within 4% of the estimate and the driver's output slew within 1 ps; the far registers read 15 to 23 ps more. The estimate times a leaf net as a signal net, at the platform's 32 ohm/um, and the global router, which keeps M4 to M7 for the nets between buffers only, routes it on the signal layers. Timing the leaves at the ninth decile, 80 ohm/um, with nothing else changed, the leaves of full-4 that routed at 59 to 66 ps (``clknet_leaf_15_clk_regs``, ``_10_`` and ``_13_``) read 77 to 88 ps, and each of the 259 leaves that read under 55 ps routed at 55.1 ps or less; on trial 5, 257 leaves read under 55 ps and routed at 53.9 ps or less. One net of trial 5 between buffers, ``clknet_3_5_0_u_rls.engine_clk``, read 29.4 ps on the estimate and 64.6 ps extracted: its three loads lie 25 um from its driver, and its route is 72 um long.

Hold ECO probe
--------------

The hold ECO's new clock step was run by hand on trial 5's routed database and SPEF, in a scratch folder, with the hold ECO and finishing scripts of main and the clone's constraints, and ``clock_report.tcl`` was run on the finished database. It found 10 tree nets over 58 ps at SS (58.5 to 70.0 ps). The first version put every copy among its loads and left one pin at 63.5 ps, the input of a copy whose wire now hung on the net above. The second, with the copy of a net between buffers beside its twin, split five nets and sized up five drivers; the finished database read, at SS, 309.3 / 340.3 / 367.7 ps, a spread of 58.4 ps and a worst tree slew of 58.0 ps, and at FF 53.6 ps. It added 180 hold buffers there, against trial 5's own hold state, which is not that of any run here.

Tree stage
----------

The first tree stage (commit fb1871d) timed every tree net on measured resistance, the nets between buffers at 30 ohm/um as well. It split 58 nets, left the root's repeater net at 150 ps on that estimate, and the stage's own clock report stopped it with three pins over 63 ps on the platform's estimate (``delaybuf_27_clk/A`` 98.6 ps, ``clkbuf_0_clk/A`` 106.0 ps, ``u_rls.u_engine_gate.u_icg/CLK`` 65.7 ps). The second (commit 524c180) timed only the leaf nets at 80 ohm/um. It split 46 nets and moved or resized 2 in its first rounds, leaving 2 over 55 ps on the leaf estimate, and 7 more after the SRAM feeds, leaving none. Figures at SS on the platform's estimate, from ``clock_report.tcl``: 317.8 / 345.9 / 394.1 ps (min / mean / max), a spread of 76.2 ps, worst tree slew 56.8 ps (49.4 ps at FF), 904 hold buffers, setup -1.9 ps (TNS -2.1 ps). The gate moves were those of full-4, and the spread comes from the same ``u_regressor`` branch (run record full-4); its cause was traced on this database (run record full-6).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - hold buffers
   * - clock tree and repair, estimated
     - -1.9 ps
     - +6.6 ps
     - 904
   * - global route and repair, estimated (overflow 0)
     - -0.7 ps
     - +10.0 ps
     - 158 more
   * - detailed route, extracted (no router or antenna violation)
     - +13.7 ps
     - +4.6 ps
     -
   * - hold ECO, clock session (commit eedde80): ``clknet_split_45`` (67.1 ps) gives its farthest load to a copy, ``clknet_split_51`` (60.1 ps) likewise, one clock gate sized up; 10 nets routed again, no router or antenna violation; extracted again
     - +6.2 ps
     - -0.8 ps
     -
   * - hold ECO, repair session: 21 pins over a limit repaired, Vt swaps for setup, hold repair
     - +20.0 ps
     - +11.0 ps, new nets estimated
     - 125 more
   * - finishing, extracted
     - +20.0 ps
     - +10.9 ps
     -
   * - sign-off, ``grado_dpd`` (``func`` at SS; ``func`` at FF)
     - +20.0 ps
     - +10.9 ps (+10.9 ps in ``shift``)
     -
   * - leakage-recovery ECO (its own report, ``func``)
     - +20.0 to +20.6 ps
     - +10.9 to +10.9 ps
     -

The clock session cost setup 7.5 ps and hold 5.4 ps at FF against the routed database, as the two mended nets moved the arrivals of the branches below them; the repair session then met its margins on the extracted tree, and extraction of the finished block read 0.1 ps less hold than the repair. The hold ECO's earlier versions, kept in the first clone:

- First (commit 83a98be): the clock step ran in the repair session and sized ``clkbuf_split_45`` up; the same wires read 63.2 ps with the larger buffer (a probe on the routed database), so the run was stopped there.
- Second (commit d23c7d9): the clock step ran in the repair session and split both nets. The repair reached +20.0 ps and +11.0 ps with the nets of the mended tree unextracted; the finished block read +15.1 ps of setup and +1.5 ps of hold at FF in the flow, and sign-off read +15.05 ps and +6.83 ps (both configurations passed sign-off, ``grado_dpd_vt`` at +17.86 ps and +8.09 ps). The branch below ``clknet_split_51`` (the ``u_regressor`` and ``u_table_builder`` gates) had been timed early in the repair (design review, finding C9).

Routed clock tree
-----------------

``clock_report.tcl`` on the routed database with the hold ECO's first SPEF, run by hand before the ECO (a probe, ``func``): at SS 309.4 / 346.0 / 387.7 ps, spread 78.3 ps, worst tree slew 67.1 ps at ``clkbuf_leaf_22_clk_regs/A`` (2 pins over 63 ps, both on ``clknet_split_45``); at FF 190.3 / 215.2 / 244.6 ps, worst 57.4 ps. No register clock pin was over 60 ps. The run's own clock report on the leakage-recovery ECO's database (the handed-over one), with the limit in the constraints:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``clk`` min / mean / max
     - spread
     - SRAM clock pins
     - worst tree slew
   * - ``func``, SS
     - 308.9 / 346.2 / 387.7 ps
     - 78.8 ps
     - 235 to 313 ps
     - 62.0 ps (``clkbuf_leaf_22_clk_regs/A``)
   * - ``func``, FF
     - 193.0 / 216.4 / 249.4 ps
     - 56.4 ps
     - 153 to 200 ps
     - 58.4 ps
   * - ``shift``, SS
     - 319.1 / 334.9 / 359.8 ps
     - 40.7 ps
     - 235 to 313 ps
     - 62.0 ps

Every tree pin is within the limit, by 1.0 ps at the worst: the copy that took ``clkbuf_leaf_22_clk_regs`` alone drives it over about 80 um, which the estimate had put at 45 ps. The worst register clock pin reads 55.3 ps at SS; sign-off read 50.1 ps of clock-pin slew at TT against the specification's 60 ps. The spread of 78.8 ps misses the target of 70 ps through the ``u_regressor`` branch, as on full-4 (run record full-6 traces it).

Sign-off
--------

``make signoff`` ran both sign-off runs with ``--record``. ``grado_dpd``: SIGNOFF PASS, 27 checks passed; ``grado_dpd_vt``: SIGNOFF PASS. Figures of ``grado_dpd`` (``build/signoff/grado_dpd/report.json``):

.. code-block:: text

   setup_slack_ns 0.020042  hold_slack_ns 0.010877  (func SS, func FF; shift FF 0.010914)
   power_mw 75.813  clock_power_mw 4.530  leakage_power_mw 1.414  macro_power_mw 49.175
   clock_latency_ns 0.3196  clock_skew_ns 0.0726  clock_slew_ps 50.08  port_skew_ns 0.0201
   ir_drop_pct 2.79  cell_area_um2 12796.1  placed_cells 80923  utilisation_pct 61.0
   drc_violations 0 (39508 markers in rules that stock blocks break)

Block report of ``6_final.odb``: 80,933 cells without taps and fill (66,420 logic, 12,567 registers, 762 clock, 1,174 hold, 10 macros). ``power_groups.py`` on the sign-off run's table (TT, workload activity, estimate) with the clock list of ``hold_trace.tcl`` at FF:

.. code-block:: text

   group             cells  internal switching   leakage     added  total mW  share
   clock network       835     1.816     2.708     0.005     0.000     4.530   6.0%
   registers         12496     9.062     1.525     0.039     0.000    10.626  14.0%
   hold buffers       1174     0.099     0.055     0.000     0.000     0.154   0.2%
   other logic       66418     5.730     5.517     0.080     0.000    11.328  14.9%
   srams                10    28.592     0.094     1.289    19.200    49.175  64.9%
   total             80933    45.300     9.899     1.414    19.200    75.813

The leakage-recovery ECO: TT leakage 1,392.8 uW before and 1,345.9 uW after (3.4% less; SRAMs 1,289 uW of it, estimate), Vt mix LVT 27.2%, RVT 72.4%, SLVT 0.4%, setup +20.0 to +20.6 ps and hold +10.88 to +10.92 ps in its own report.

Against release-1 and the targets of release 1.1 (estimates where the SRAM views enter):

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
     - full-5
     - target
   * - hold buffers
     - 8,704
     - 1,174
     - at most 4,352
   * - cells without taps and fill
     - 89,013
     - 80,933
     - at most 85,000
   * - ``clk`` mean insertion delay at SS, handed-over database
     - 432.9 ps
     - 346.2 ps
     - at most 360 ps
   * - ``clk`` spread at SS
     - 110 ps
     - 78.8 ps
     - at most 70 ps: missed
   * - worst clock-tree slew at SS, routed
     - not limited
     - 62.0 ps
     - within 63 ps
   * - clock network, hold buffers, total power at TT
     - 5.1, 0.45, 76.6 mW
     - 4.53, 0.15, 75.81 mW
     - each lower
   * - TT leakage before and after the ECO
     - 1,394.5, 1,348.5 uW
     - 1,392.8, 1,345.9 uW
     - lower
   * - setup at SS / hold at FF, closed block
     - +15.6 / +9.1 ps
     - +20.0 / +10.9 ps
     - not worse
   * - setup / hold after the ECO (sign-off of ``grado_dpd_vt``)
     - +17.0 / +9.7 ps
     - +20.6 / +10.9 ps
     - not worse than the closed block
   * - total power after the ECO
     - 75.9 mW
     - 75.04 mW
     - lower

``grado_dpd_vt`` read 1.354 mW of leakage at TT against 1.414 mW for ``grado_dpd``, and the same 4.53 mW of clock-network power. Every target of release 1.1 is met but the spread. The record check of a release run compares with the ``runs/signoff.csv`` that this run wrote.

The layout of full-5's finished block without its fill, written by ``make picture STAGE=6_final`` in the second clone (macros dark, flops in a deeper blue than other cells, M9 supply straps in tan, pins in red). Floorplan, macros and pins are those of release 1.0.

.. image:: full-5.png
