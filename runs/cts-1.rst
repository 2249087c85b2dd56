cts-1: clock tree to a plan, SRAM clock lead and scan order at the tree stage
============================================================================

These runs rebuilt only the tree stage, on the placed database of release-1 (``3_3_place.odb``, equal to what the frozen RTL gives). Figures are at SS on estimated parasitics (clock wires at M5) from ``clock_report.tcl``, which diagnosis-1 found equal to the extracted figures of the closed block within 0.1 ps of mean insertion delay.

Tree settings alone
-------------------

Each trial ran ``clock_tree_synthesis`` with the settings below, the port buffers and the SRAM leaf buffers of release 1.0, and nothing else. The first row repeats release-1's settings.

.. list-table::
   :header-rows: 1

   * - trial
     - settings
     - min / mean / max (ps)
     - spread (ps)
     - worst tree slew (ps)
   * - base
     - ``BUFx12f``, leaves of 24 within 40 um (release 1.0)
     - 388.2 / 434.5 / 497.8
     - 109.6
     - 124.4
   * - v1
     - six buffer sizes up to ``BUFx24``, root ``BUFx24``, leaves of 30 within 40 um
     - 439.4 / 465.6 / 498.3
     - 59.0
     - 94.0
   * - v2
     - v1 and ``-balance_levels``
     - the same as v1
     - 59.0
     - 94.0
   * - v3
     - ``BUFx12f``, leaves of 40 within 50 um, gates by 8 within 40 um
     - 386.7 / 415.9 / 449.8
     - 63.2
     - 100.3
   * - v4
     - ``BUFx8`` to ``BUFx16f``, root ``BUFx16f``, leaves of 32 within 45 um
     - 406.0 / 441.7 / 492.4
     - 86.4
     - 83.2
   * - v5
     - base and ``-delay_buffer_derate 0.5``
     - the same as base
     - 109.6
     - 124.4
   * - v6
     - v3 with ``BUFx16f`` leaves and no dummy loads
     - 372.6 / 403.9 / 434.8
     - 62.2
     - 95.9
   * - v7
     - v6 with leaves of 30 within 40 um
     - 373.4 / 409.5 / 445.2
     - 71.8
     - 95.7

The larger buffers of v1 are slower into their own large inputs. No setting moved the depth of the engine tree behind its gate, which sets the insertion delay, so the settings alone gained about 30 ps. v6 was kept. Its worst slew (95.9 ps) was at eight registers that the builder had put in a leaf 100 um from the rest.

Gates moved up and delay chains removed
---------------------------------------

On v6, the four gates of 400 registers or more were moved up their own paths to the highest net that keeps their mean within 10 ps of the engine tree with its gate on the root net (299.5 ps), and delay buffers were removed from the head of each chain while the registers behind it stayed at that reference. The 64 capture gates, moved as well in a first attempt, overloaded one net and were left in place since.

.. code-block:: text

   deepest gated tree on the root: u_rls.u_engine_gate.u_icg, mean 299.5 ps
   after moves: 295.445740 364.90197799548434 449.095978
   after trim: 298.069275 325.97291031422895 359.734924

With the gates on bare nets, the engine gate's clock pin saw 119 ps of slew, so each moved gate now has a ``BUFx12f`` of its own beside the driver of its new net, which costs about 13 ps of reference.

The tree stage of the flow
--------------------------

The flow's tree stage (``cts.tcl`` with ``clock_balance.tcl``, the SRAM lead and ``scan_order.tcl``) then ran to its hold repair.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - min / mean / max (ps)
     - spread (ps)
     - worst tree slew (ps)
     - hold buffers
   * - release-1
     - 
     - 383.0 / 432.8 / 491.8
     - 108.8
     - 132
     - 7,802
   * - cts1
     - SRAM buffers beside the SRAM, fed from any net
     - 318.0 / 360.2 / 402.8
     - 84.8
     - 180.5
     - 1,006
   * - cts3
     - gate buffers; SRAM buffers beside the feed net's driver
     - 308.6 / 340.7 / 370.4
     - 61.8
     - 282.9
     - 1,923
   * - cts5
     - SRAM buffers beside the SRAM, fed from nets within 40 um; tree buffers raised where slew exceeds 70 ps
     - 308.6 / 341.1 / 383.9
     - 75.3
     - 76.6
     - 1,295

   * - cts6
     - tree nets over 70 ps split instead of upsized; delay chains trimmed again after the SRAM feeds
     - 314.9 / 335.1 / 366.1
     - 51.2
     - 72.2
     - 1,057

In cts1 the SRAM feeds hung long wires on the upper tree (180 ps of slew at one SRAM buffer's input), which slowed every branch below them. In cts3 each SRAM clock pin carried a wire of up to 100 um from a buffer beside the feed net's driver (283 ps of slew at the matrix memory). cts5 is the code of commit f2220ba.

.. code-block:: text

   tree buffers upsized for slew: 7
   deepest gated tree: u_rls.u_engine_gate.u_icg, 322.3 ps mean with its gate on the root net
   reference after the moves: 335.0 ps
   delay buffers removed: 18, mean register arrival 401.6 ps before, 339.2 ps after
   scan order: scan inputs below 10 ps of hold: 5 at ff, 3 at ss, of them chain heads 4 at ff, 3 at ss
   [INFO RSZ-0046] Found 796 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1295 hold buffers.
   slow: setup wns -1.2 ps, tns -1.7 ps, hold wns 16.6 ps, tns 0.0 ps
   fast: setup wns 280.4 ps, tns 0.0 ps, hold wns 4.5 ps, tns 0.0 ps

In cts5 the seven upsized tree buffers slowed the nets above them, so one engine branch of 408 registers arrived 25 ps after its siblings, and the SRAM feeds loaded the ungated tree after its delay chain had been trimmed, which left 291 registers of ``u_control`` near the north edge above 365 ps. cts6 (commit c9b3583) splits such nets instead, and trims the delay chains once more after the SRAM feeds:

.. code-block:: text

   tree nets split for slew: 5
   reference after the moves: 334.4 ps
   delay buffers removed: 17, mean register arrival 399.6 ps before, 339.4 ps after
   delay buffers removed after the sram feeds: 4
   scan order: scan inputs below 10 ps of hold: 4 at ff, 2 at ss, of them chain heads 2 at ff, 2 at ss
   [INFO RSZ-0046] Found 695 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1057 hold buffers.
   slow: setup wns -1.2 ps, tns -1.7 ps, hold wns 16.9 ps, tns 0.0 ps
   fast: setup wns 312.5 ps, tns 0.0 ps, hold wns 4.9 ps, tns 0.0 ps
   clk     12405        0    314.9    335.1    366.1    51.2   277 to 347  13963    72.2   none  clkbuf_leaf_12_clk_regs/A

The SRAM leads in cts6 reached 28 to 71 ps at SS for nine SRAMs. One gain table bank (``u_gain_t0_b0``) reached 3 ps, because no ungated net within reach of its clock pin is early enough.

On cts5, ``hold_trace.tcl`` at FF on estimated parasitics traced the 1,295 buffers to 1,033 chains: 770 end on logic inputs, 242 on flop D inputs, 11 on scan inputs and 10 on SRAM inputs (those of the two SRAMs without their lead). By cause, 697 lie between registers behind two different clock gates and 189 start at input ports, which the constraints time with a minimum input delay of 0 ps. Moving the large gates up the tree lengthens the unshared clock paths between gated branches, which the derates then count against hold.

Open after cts6: the lead of ``u_gain_t0_b0``, and the hold buffers between gated branches, which this tree does not reduce. Nothing was routed from cts6 itself. Its code is the flow of the full runs.
