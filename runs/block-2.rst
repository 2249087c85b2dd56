block-2: synthesis without register merging into ROM ports, stopped in detailed routing
========================================================================================

The whole sign-off run of block-1 failed one check, rtl: the comparison of the final netlist with the RTL left 1,033 of 13,753 registers and 66 macro inputs unmatched. Its notes named 158 registers of the RTL and 99 of the netlist without a partner, among them ``u_rls.inverse_lambda`` and ``u_rls.u_recip.seed``, which the netlist held and the RTL computes from a register through a constant table. The Yosys log of a synthesis of the same RTL showed four such tables turned into ROMs, with the address register of each merged into its read port ("merged address FF to cell"), so that the ROM's output was registered in place of its address.

block-2 ran ``make signoff`` with ``SYNTH_ARGS = -noabc -nordff`` in ``build/block2`` on 10 threads, from an empty build folder. Synthesis gave 81,094 cells and 12,462 flops. On the placed database ``signoff run signoff/grado_dpd.toml --only rtl -D layout=3_3_place`` then gave:

.. code-block:: text

   fail registers: 507 of 13795 registers' next states differ from the RTL: u_regressor.u_multiplier.high_im[23], ...
   note: 113 registers of the RTL have no partner: u_rls.u_lane.tree_im[61], u_rls.u_lane.tree_re[61], ...
   note: 12 registers of the final netlist have no partner: u_forward.index_tap1[0], ...

The ROM registers had their partners now. The registers left without one were those that synthesis had merged into another register with the same next state, or whose constant bits it had dropped. In ``u_regressor.u_multiplier``, for example, ``op_a_im`` kept only its even bits 2 to 22, because each odd bit equals a sign bit of the Booth digits ``digits_a_im`` that are registered beside it, and bit 0 equals a digit's first bit. ``u_forward.valid1`` had merged with ``u_capture.tx_valid``, which takes the same next state (with the hook below, the merge runs the other way).

A trial synthesis in ``build/keep`` added ``flow/scripts/synth_keep.tcl`` as ``SYNTH_CANONICALIZE_TCL``, which marks the 21 registers named in those notes ``keep`` on the elaborated design. It gave 81,447 cells and 12,496 flops. The same check on its floorplan database passed every item; the run failed only on the pending row that no longer applied:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 278 s
           fail pending/*: nothing fails under the pending row grado_dpd:rtl: remove the row
           note: not a full proof: 1 of 39240 compare points rest on 20000 random cycles (u_rls.u_recip.b_digits[1])

block-2 was stopped in its detailed routing, since its netlist no longer was the one to sign off. Its figures up to global routing, estimated at both corners after repair:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
   * - clock tree and repair
     - -0.1 ps
     - +2.8 ps
   * - global route and repair
     - -0.3 ps
     - +3.3 ps

Global routing ended with no overflow. Run block-3 takes both settings through the whole flow.
