full-4: the tree rebuilt to a 63 ps clock-path limit
====================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clone of commit 6dd5ec8 with one change made in the clone only: ``set_max_transition -clock_path 63 [all_clocks]`` in ``flow/constraints/common.sdc``, as the implementation manual (Clock tree plan) derives it. The constraints changed, so every stage ran again from synthesis; synthesis and placement gave full-2's figures. The tree stage ran four times on that placement as its script was corrected (below), and the kept tree was routed. A fifth tree stage with one more change to the split rule ran beside it at 6 threads from the same placement (trial 5 below).

Tree stage
----------

Each attempt split the tree nets whose loads see more than 55 ps at SS on the tree stage's estimate, in rounds, before the SRAM feeds and once more after them. Figures at SS on the estimate, from the tree stage's log and ``clock_report.tcl``:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - 1
     - split copies among their loads; a far lone buffer moves beside its driver
     - stopped during the SRAM feeds: the outputs of the ``u_regressor`` clock gates read 68.5 to 171.4 ps, loaded by split copies far from them, and a gate's output is not split
   * - 2
     - a clock gate over the aim moves to the middle of its loads
     - stopped: both gates still read 73.8 ps
   * - 3
     - a clock gate over the aim takes the next drive strength (``ICGx1`` to ``ICGx5``, RVT)
     - no net over after the first rounds; after the SRAM feeds a copy among its loads left a three-load repeater net near the port at 125 ps. Mean 362.7 ps, spread 71.7 ps, worst slew 125.3 ps
   * - 4
     - a copy stays beside its twin where the net above cannot be split in turn
     - kept: min / mean / max 318.0 / 345.5 / 394.1 ps, spread 76.1 ps, worst tree slew 61.4 ps (a buffer input), worst register clock pin 52.3 ps, 914 hold buffers, setup -1.9 ps (TNS -2.1 ps)
   * - 5
     - attempt 4, with nets between buffers split only above 60 ps (3 ps under the limit); nets into registers and clock gates keep the 55 ps aim
     - min / mean / max 315.3 / 341.7 / 371.8 ps, spread 56.5 ps, worst tree slew 59.4 ps, 1,369 hold buffers, setup 0.0 ps. Routed beside this run with no overflow and no router marker; on its routed database with the hold ECO's extraction, at SS: 308.8 / 341.0 / 371.1 ps, spread 62.3 ps, worst tree slew 70.0 ps at the same ``u_control`` register clock pin as below, 28 pins over 63 ps (66.1 ps at FF). It was stopped there, in its hold ECO, to leave the machine to the landing checks

The spread of attempt 4 comes from the 1,682 registers of ``u_regressor.gated_clk``, most of which arrive at 370 to 394 ps. The clock path of one of them (``u_regressor.u_multiplier.saved_im[33]``, traced in the database) runs through the port buffer, the port's repeater, two split copies in series, a level-1 buffer, the gate's feed buffer, the gate (now ``ICGx2``), two split copies and a leaf buffer. The gate move had put that gate on the level-1 net with a predicted mean of 331 ps, and nothing checks that prediction after the later splits. In trial 5, which splits the nets between buffers only above 60 ps, the gate went to the root net as in full-2 and the spread was 56.5 ps.

SRAM clock leads at SS after attempt 4: 27 to 55 ps on eight SRAMs, 112 ps and 89 ps on the snapshot and matrix memories, and -3.4 ps on ``u_forward.u_gain_t0_b0``, whose nearby ungated nets all arrive after its launching registers.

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
     - +7.1 ps
     - 914
   * - global route and repair, estimated (overflow 0)
     - +0.1 ps
     - +10.0 ps
     - 64 more
   * - detailed route, extracted (no router or antenna violation)
     - +12.8 ps
     - +5.7 ps
     -
   * - hold ECO: 13 pins over a limit repaired (1 resized, 15 buffers in 13 nets), 47 Vt swaps and 9 up-sizes for setup, hold repair
     - +20.1 ps
     - +10.0 ps, new nets estimated
     - 48 more
   * - finishing, extracted
     - +20.0 ps
     - +8.9 ps
     -

The hold ECO stage did what it was changed for: no pin over a slew or capacitance limit, and setup from +12.8 ps to +20.0 ps on the extracted wires of the finished block. Hold fell from the repair's +10.0 ps to +8.9 ps after extraction, 1.1 ps, more than the 0.9 ps on which the closure manual derives its margin. The stages' logs count 914, 64 and 48 hold buffers, 1,026 in all; the block report of ``6_final.odb`` counts 1,011 hold cells, and the difference was not traced. Block report: 80,744 cells without taps and fill (66,423 logic, 12,567 registers, 733 clock, 1,011 hold, 10 macros), utilization 61.0%.

Routed clock tree
-----------------

``clock_report.tcl`` on ``6_final.odb`` with its SPEF, run by hand in each mode and corner as soon as the finishing stage had written them, with the constraints of the clone:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``clk`` min / mean / max
     - spread
     - SRAM clock pins
     - worst tree slew
   * - ``func``, SS
     - 311.2 / 343.7 / 381.7 ps
     - 70.4 ps
     - 243 to 347 ps
     - 66.2 ps, 12 pins over 63 ps
   * - ``func``, FF
     - 191.4 / 213.3 / 239.7 ps
     - 48.3 ps
     - 155 to 221 ps
     - 62.4 ps
   * - ``shift``, SS
     - 323.5 / 335.7 / 356.3 ps
     - 32.7 ps
     - 243 to 347 ps
     - 66.2 ps, 12 pins over 63 ps

The routed tree does not meet the limit, so the limit was not committed. Of the 12 pins over it at SS, 11 are register clock pins of ``u_control`` on one leaf net, ``clknet_leaf_15_clk_regs``, and one is the input of ``clkbuf_split_17``. That leaf is a ``BUFx16f`` that drives 35 register clock pins over a box of 59.7 by 9.7 um. Of the 15 register clock pins over 60 ps at SS, 13 are on that leaf and 2 (60.7 and 60.4 ps) on ``clknet_leaf_13_clk_regs`` beside it. The tree stage's estimate gave those pins 47 to 50 ps; extraction gives 60 to 66 ps. The worst pin at FF, 62.4 ps, is on the same net, so sign-off's clock-pin check at TT would fail there too. Trial 5's routed tree failed at the same leaf (70.0 ps), so the cause lies in the leaf clusters and not in the split rule. The 50 um cluster diameter lets a leaf span more wire than the estimate with M5 resistance allows for; a leaf whose registers span more than about 40 um needs a lower aim, or a split by span rather than by estimated slew. The input of ``clkbuf_split_17`` read 63.5 ps against 61.4 ps on the estimate.

Compared with full-2's routed tree (73.0 ps worst, 102 register clock pins over 60 ps at SS), the worst slew fell by 7 ps and the pins over 60 ps to 15. The spread rose from 53.1 ps to 70.4 ps (target 70 ps) through the ``u_regressor`` branch (above).

The run's own ``make clock-report`` target failed on the same pins, as it must, and so ``make signoff`` stopped before the netlist checks and the sign-off runs. No sign-off verdict exists for this run.

The layout of full-4's finished block without its fill, written by ``make picture STAGE=6_final`` (macros dark, flops in a deeper blue than other cells, M9 supply straps in tan, pins in red). Floorplan, macros and pins are those of release 1.0.

.. image:: full-4.png
