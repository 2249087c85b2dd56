full-8 to full-10: the capture RTL of commit d67b4d6 through the flow of release 1.1, and the tree stage's stop
===============================================================================================================

``make gds views clock-report eco netlist-checks NUM_CORES=7`` in a clone of main at commit d67b4d6, the released flow of release 1.1 with the capture unit's new marking rule (no 16-edge window, so the four-bit counter and the late term are gone). The machine had been replaced, so every stage ran from an empty build folder.

Synthesis gave 81,054 cells (14,084.5 um2) by its own count. Detailed placement ended at -4.7 ps of worst setup slack at SS on the estimate (TNS -11.2 ps), at 60% utilization, about as release 1.1's did.

The tree stage stopped the run
------------------------------

The tree stage ran to its end, and its clock report then failed the stage:

.. code-block:: text

   clk     12401        0    307.5    337.2    362.3    54.8   269 to 318  14077    63.3     63  clkbuf_leaf_2_clk/A
   clk clkbuf_leaf_2_clk/A 63.3 ps over the 63 ps limit
   Error: clock_report.tcl, 154 1 clock-tree pins over the clock-path slew limit

The split round after the SRAM feeds had left one net over its aim (``tree net clknet_split_53 of clkbuf_split_53: 64.7 ps at SS, not split``). That net is a copy made in the same round, placed beside its twin near the root, and it drove two leaf buffers: ``clkbuf_leaf_9_clk`` 7 um away (28.4 ps) and ``clkbuf_leaf_2_clk`` about 100 um away (63.3 ps at the end of the stage, read on a database of the same stage run again outside make, since make deletes the database of a failed recipe). The rounds split only nets of four loads or more, so a long wire to one of two or three loads stayed as it was. The rule is that of release 1.1, whose tree stage ended with no pin over the limit. The tree stage had also inserted 792 hold buffers (540 in release 1.1).

Two probes on full-8's placement
--------------------------------

Both probes copied full-8's build folder, so they ran the tree stage on the same placement.

.. list-table::
   :header-rows: 1

   * - run
     - rule for a slow net of two or three loads
     - nets left over
     - worst tree slew at SS
     - mean / spread at SS
     - hold buffers
   * - full-8
     - not split
     - 1
     - 63.3 ps (over)
     - 337.2 / 54.8 ps
     - 792
   * - full-9
     - farthest load to a copy placed by the rule of larger nets (among its loads, or beside its twin)
     - 1
     - 63.8 ps at ``clkbuf_split_30/A``, 63.7 ps at ``clkbuf_sram_0/A`` (over)
     - 338.4 / 63.1 ps
     - 1,156
   * - full-10
     - farthest load to a copy halfway to it, in the round after the SRAM feeds only
     - 0
     - 60.2 ps
     - 338.3 / 58.0 ps
     - 872
   * - full-11
     - farthest load to a copy halfway to it, in every round
     - 0
     - 60.2 ps
     - 337.6 / 53.1 ps
     - 793

A copy placed beside its twin keeps the long wire on its own net, and one placed among its loads moves it to the net above, so full-9 traded one pin over the limit for two. Halfway, each net carries half the wire. Full-11's rule is the simpler one and gave the smaller spread and fewer hold buffers on the same placement, so it was committed (commit ea679ed) and full-10 was stopped after its global route (no overflow). Run record full-11 follows that run to the end.

Not done: full-9's database was deleted by the failed stage and was not read; its two pins are those of its clock report.
