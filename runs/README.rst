Grado-DPD runs
==============

Every run is of the full design at SS (0.63 V, 100 C) with the 941 ps compute clock, 28 ps of setup uncertainty and 5% OCV (10% on the macros). Slack is in ps, read with ideal clocks and placement parasitics until the clock tree is built. Overflow is global routing's, so it is blank before routing. DRC counts the router's markers, and the deck's markers where a sign-off run read the GDS. From post_trial on, slack is sign-off's, on extracted parasitics. Area is the cell area with the macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - :doc:`synth-1`
     - synthesis
     -
     -
     -
     -
     -
     - 14,584 (89,859 cells)
   * - :doc:`place-1`
     - scan stitching after global placement
     - -2,106.5
     - -10,741,283
     -
     -
     -
     - 14,083 (placed cells)
   * - :doc:`place-2`
     - detailed placement
     - -4.6
     - -6.3
     - -2.4, not repaired
     -
     -
     - 15,138 (59%)
   * - :doc:`place-3`
     - detailed placement
     - +0.1
     - 0
     - -4.1, not repaired
     -
     -
     - 15,221 (60%)
   * - :doc:`post_sram_clock`
     - clock tree, on an early partial placement
     - about -650
     -
     -
     -
     -
     -
   * - :doc:`post_cts`
     - clock tree and hold repair
     - -0.1
     - -0.1
     - +4.9 at FF
     -
     -
     - 16,122 (63%)
   * - :doc:`post_grt`
     - global route and repair
     - -0.1
     - -0.1
     - +9.1 at FF
     - 0
     -
     - 16,190 (64%)
   * - :doc:`post_drt`
     - detailed route, stopped in its eighth pass
     -
     -
     -
     -
     - 20 router markers, no longer falling
     -
   * - :doc:`post_cts2`
     - global route, trees without the non-default rule, on place-3
     - +0.7
     - 0
     - -0.7 at FF, estimated
     - 0
     -
     - 16,111 (63%)
   * - :doc:`post_drt2`
     - detailed route
     -
     -
     -
     -
     - 5 router markers, at the gain-column joints
     -
   * - :doc:`post_trial`
     - whole sign-off run on post_drt2, finished by hand
     - +13.0 (func)
     - 0 (func)
     - +2.9 at FF
     - 0
     - 5 router markers, 0 deck markers judged
     - 16,020 (63.3%)
   * - :doc:`vt_trial`
     - leakage-recovery ECO on the post_trial route
     - +13.2 (func)
     - 0 (func)
     - +2.9 at FF
     -
     - 5 router markers, from post_drt2
     - unchanged
   * - :doc:`block-1`
     - frozen RTL to GDS, whole sign-off runs, ECO
     - +15.2 (func)
     - 0
     - +3.1 at FF
     - 0
     - 0 router markers, 0 deck markers judged
     - 16,120 (63.4%)
   * - :doc:`block-2`
     - detailed route, stopped; rtl check on its placed database
     - -0.3, estimated
     - -0.3, estimated
     - +3.3 at FF, estimated
     - 0
     -
     - 15,996 (63%)
   * - :doc:`block-3`
     - keep hook, hold ECO, whole sign-off runs; SIGNOFF PASS of the closed block
     - +15.9 (func)
     - 0
     - +5.1 at FF
     - 0
     - 0 router markers, 0 deck markers judged
     - 16,022 (63.3%)
   * - :doc:`block-4`
     - one call of ``make signoff`` from a clean checkout; SIGNOFF PASS of the closed block and of the ECO
     - +15.6 (func)
     - 0
     - +9.1 at FF
     - 0
     - 0 router markers, 0 deck markers judged
     - 16,146 (63.4%)
   * - :doc:`block-5`
     - the same call at commit ea26b27; SIGNOFF PASS of both, every figure as in block-4
     - +15.6 (func)
     - 0
     - +9.1 at FF
     - 0
     - 0 router markers, 0 deck markers judged
     - 16,146 (63.4%)
   * - :doc:`release-1`
     - release 1.0: the same call with ``--release`` at commit ddf43f8, fixed outline; SIGNOFF PASS of both under the release bars, the same DEF as block-5
     - +15.6 (func)
     - 0
     - +9.1 at FF
     - 0
     - 0 router markers, 0 deck markers judged
     - 16,146 (63.4%)
   * - :doc:`diagnosis-1`
     - reads release-1's databases: hold buffers by end pin and cause, the tree by level, power by group
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`cts-1`
     - tree stage alone on release-1's placement: tree settings, gate moves and delay-chain trims, SRAM lead, scan order
     - -1.2 (estimate)
     - -1.7
     - +4.9 at FF (estimate), 1,057 hold buffers
     - 
     - 
     - 
   * - :doc:`full-2`
     - first full run of the tree plan, with an 85 ps clock-path limit in the clone; SIGNOFF FAIL: 40 clock pins over 60 ps at TT, 19 data pins over 320 ps at SS
     - +12.8 (func)
     - 0
     - +10.0 at FF, 1,213 hold buffers
     - 0
     - 0 router markers, 0 deck markers judged
     - 15,528 (61%)
   * - :doc:`full-4`
     - the tree split to 55 ps with a 63 ps limit in the clone, ECO repairs on the extracted wires; the routed tree had 12 pins over 63 ps at SS, so the clock report stopped the run before sign-off
     - +20.0 (func, finishing stage)
     - 0
     - +8.9 at FF (finishing stage), 1,011 hold buffers
     - 0
     - 0 router markers
     - 15,520 (61%)
   * - :doc:`full-5`
     - leaf nets timed on their extracted resistance, a clock session in the hold ECO; SIGNOFF PASS for both configurations with ``--record``, spread 78.8 ps at SS
     - +20.0 (func); +20.6 after the ECO
     - 0
     - +10.9 at FF, 1,174 hold buffers
     - 0
     - 0 router markers, 0 deck markers judged
     - 15,450 (61%)
   * - :doc:`full-6`
     - gate moves timed on the estimate, no copy among its loads after the SRAM feeds; finished block at 56.0 ps spread and 59.1 ps worst tree slew at SS; sign-off not reached
     - +20.9 (func, finishing stage)
     - 0
     - +11.0 at FF (finishing stage), 676 hold buffers by the stages' logs
     - 0
     - 0 router markers
     -
   * - :doc:`full-7`
     - main at commit d893a89 (the flow of full-6) with ``--record``; SIGNOFF PASS for both configurations, the same DEF as release-1.1
     - +20.9 (func); +22.9 after the ECO
     - 0
     - +9.8 at FF, 676 hold buffers
     - 0
     - 0 router markers, 0 deck markers judged
     - 15,413 (60.9%)
   * - :doc:`release-1.1`
     - release 1.1: ``make signoff SIGNOFF_ARGS=--release`` at commit d893a89 in a clean clone; SIGNOFF PASS of both under the release bars, spread 56.0 ps and mean 339.0 ps at SS
     - +20.9 (func); +22.9 after the ECO
     - 0
     - +9.8 at FF, 676 hold buffers
     - 0
     - 0 router markers, 0 deck markers judged
     - 15,413 (60.9%)
   * - :doc:`full-8`
     - the capture RTL of commit d67b4d6 through the flow of release 1.1 from an empty build folder; the tree stage's clock report stopped the run at 63.3 ps on one tree pin (a two-load net the rounds did not split)
     - -4.7 (detailed placement)
     - -11.2
     -
     -
     -
     - 15,192 (60%)
   * - :doc:`full-9 <full-8>`
     - probe of the tree stage on full-8's placement: the farthest of two or three loads to a copy placed by the rule of larger nets; two pins over 63 ps, stopped by the clock report
     -
     -
     -
     -
     -
     -
   * - :doc:`full-10 <full-8>`
     - probe: the farthest of two or three loads to a copy halfway to it, after the SRAM feeds only; 60.2 ps worst tree slew, spread 58.0 ps; stopped after global routing
     -
     -
     -
     - 0
     -
     -
   * - :doc:`full-11`
     - the capture RTL of commit d67b4d6 with the split rule of commit ea679ed and the hold ECO's padding of commit 70d42b7 (its first repair session, without the padding, stopped at 86 router markers); SIGNOFF PASS for both configurations with ``--record``, spread 51.2 ps and mean 341.7 ps at SS
     - +19.2 (func); +20.5 after the ECO
     - 0
     - +9.9 at FF, 1,179 hold buffers
     - 0
     - 0 router markers, 0 deck markers judged
     - 15,516 (60.9%)
   * - :doc:`full-12 <full-11>`
     - probe of the hold ECO's repair session on full-11's database: a retry that takes the wires off every net that the leftover markers name; back at 86 markers, stopped by hand
     -
     -
     -
     -
     - 86 router markers
     -
   * - :doc:`release-1.2`
     - release 1.2: ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--release`` at commit b58824e in a clean clone; SIGNOFF PASS of both under the release bars, every database the same as full-11's, spread 51.2 ps and mean 341.7 ps at SS
     - +19.2 (func); +20.5 after the ECO
     - 0
     - +9.9 at FF, 1,179 hold buffers
     - 0
     - 0 router markers, 0 deck markers judged
     - 15,516 (60.9%)

The post_cts and post_grt runs start from a detailed placement of the place-2 flow, whose synthesis predates the last edit of ``rtl/dpd_rls_control.sv``, so their figures belong to that database and not to place-3.

The layout of block-4 after routing, without its fill (macros dark, flops in a deeper blue than other cells, M9 supply straps in tan, pins in red). The picture made from release-1's final database is the same file. Those of releases 1.1 and 1.2 are in their run records.

.. image:: block-4.png
