full-6: the gate moves timed on the estimate, and no copy among its loads after the SRAM feeds
==============================================================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clone of main (``full7``) with two commits made in the clone only, on ``flow/scripts/clock_balance.tcl`` and ``flow/scripts/cts.tcl``. Synthesis, floorplan and placement were taken from full-4's build folder (same constraints, the clock-path limit included). The run was started to find the cause of the spread of full-4 and full-5 and to remove it. It reached the finishing stage and its clock report; it had not reached sign-off when this record was written.

The cause, traced on full-5's tree
----------------------------------

The clock path of the latest register of full-5's tree stage (``u_regressor.u_multiplier.op_a_re[6]``, 394.1 ps at SS on the estimate), walked up from its clock pin in the database: the port buffer, the port's repeater, ``clkbuf_split_52``, ``clkbuf_split_51``, ``clkbuf_1_1__f_clk``, the gate's feed buffer ``clkbuf_gate_1`` beside it, 60 um of wire to the gate (``ICGx2``), ``clkbuf_split_21``, ``clkbuf_split_1`` and the leaf buffer. Two things put the ``u_regressor`` branch late:

- The gate move predicted each candidate net from the arrivals alone, with 25 ps for the feed buffer. It left out the wire from the feed buffer, which sits beside the net's driver, to the gate, which stays where it is, and that wire's slew at the gate. It chose ``clknet_1_1__leaf_clk`` for a mean of about 332 ps; timed with the feed buffer in place, the same choice gives 352.1 ps (this run's log).
- ``clkbuf_split_52`` and ``clkbuf_split_51`` are copies made by the split round after the SRAM feeds, after the branches had been balanced. Each was placed among its farther loads, so the path to those loads gained the wire to the copy. The ``u_regressor`` registers arrived about 20 ps later than right after the moves.

Changes
-------

- The gate move (commit 3321c01 in the clone): the deepest gated tree moves first, each candidate net is tried with the feed buffer in place and timed on the estimate, the first net that keeps it at the reference less the tolerance is kept, and its mean becomes the reference. Every other gate of 400 registers or more goes to the net of its path where its mean comes nearest that reference, or stays if none is nearer than where it is.
- The split round after the SRAM feeds (commit dbcb707 in the clone): the copy of a net between buffers stays beside its twin; leaf copies still go among their registers.

Gate moves, with each trial's mean at SS from the stage's log:

.. code-block:: text

   u_rls.u_engine_gate.u_icg on net7775: mean 334.1 ps                          (kept; the reference)
   u_regressor.u_clock_gate.u_icg on net7775 306.3, clknet_0_clk 314.7, clknet_1_1__leaf_clk 352.1 (kept), delaynet_16_clk 377.7
   u_rls.u_commit_gate.u_icg on clknet_0_clk 296.8, clknet_1_1__leaf_clk 315.6 (kept), delaynet_16_clk 353.9, ...
   u_table_builder.u_clock_gate.u_icg on clknet_0_clk 319.8, clknet_1_1__leaf_clk 339.9 (kept), ...

Tree stage
----------

At SS on the platform's estimate, from ``clock_report.tcl``: 311.0 / 340.7 / 371.0 ps, a spread of 60.1 ps (full-5: 76.2 ps), worst tree slew 56.8 ps (53.4 ps at FF), 540 hold buffers (full-5: 904), setup -0.2 ps, hold +5.9 ps at FF before the routing stage's repair. The split rounds split 46 nets before the gate moves and 5 after the SRAM feeds, leaving one over the aim (``clknet_split_49``, 57.2 ps on the leaf estimate) and ``clknet_split_45`` (55.7 ps), a net of three loads that the rounds do not split. SRAM clock leads at SS: 28 to 44 ps on eight SRAMs, 97 ps and 72 ps on the snapshot and matrix memories.

Routing
-------

Global route: overflow 0, 37 hold buffers, setup -0.7 ps, hold +10.2 ps at FF. Detailed route: no router or antenna violation. ``clock_report.tcl`` on the routed database with the hold ECO's first SPEF, run by hand (a probe, ``func``): at SS 309.6 / 341.3 / 373.3 ps, spread 63.7 ps, worst tree slew 67.7 ps at ``clkbuf_leaf_22_clk_regs/A`` on ``clknet_split_45``, the one pin over 63 ps; at FF 188.8 / 211.1 / 236.1 ps, spread 47.2 ps, worst 58.0 ps.

Hold ECO
--------

The first clock session found five tree nets over 58 ps, split two and sized up three clock gates, and then stopped in detailed routing at a pin without an access point (DRT-1231, the scan enable pin of a register beside one of the resized gates), on a net that it had not touched. Commit a327549 on main makes the router's session route such a net again, up to three times, and the stage was run again from the routed database.

The second run of the clock session hit the same pin, gave its net (``net7654``) to the router again as commit a327549 does, and the router then routed the whole block once more: 7,871 markers after its first pass, as in a full detailed route, and none at the end, about 30 minutes later than a clean clock session. It added 2 copies, for the nets ``clknet_split_45`` (67.7 ps, its farthest load to a copy) and ``clknet_split_20`` (60.8 ps, two of four loads), and sized up three clock gates. Extracted again, the repair session started at setup +14.7 ps and hold -0.6 ps at FF, found no pin over a limit, added 99 hold buffers and reached +20.9 ps and +11.0 ps with the new nets unextracted; the finishing stage read +20.9 ps and +11.0 ps, extracted.

Finished block
--------------

``clock_report.tcl`` on the finishing stage's ``6_final.odb`` with its SPEF, run by hand in each mode and corner as soon as the stage had written them (before the leakage-recovery ECO, whose database is the handed-over one):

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
     - 59.1 ps
   * - ``func``, FF
     - 186.8 / 209.5 / 234.0 ps
     - 47.3 ps
     - 167 to 200 ps
     - 53.2 ps
   * - ``shift``, SS
     - 323.3 / 337.3 / 360.3 ps
     - 37.0 ps
     - 252 to 316 ps
     - 59.1 ps

No tree pin is over 63 ps; the worst register clock pin reads 53.2 ps at SS. The spread of 56.0 ps meets the target of 70 ps, and the hold buffers of the three stages' logs come to 540 + 37 + 99 = 676. The run went on to the leakage-recovery ECO, the views and sign-off after this record was written, and the stop ended it; there is no sign-off reading of full-6, and its figures are the flow's own.

Runs full-7 and release-1.1 ran the same tree stage and hold ECO to the end on main (commit d893a89), and their finishing stage read the figures above to the tenth of a ps. Both passed sign-off.
