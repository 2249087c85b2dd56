post_trial: first whole sign-off run on a routed layout
=======================================================

The routed database of post_drt2, with its five gain-column markers, was finished by hand (fill, extraction), streamed to GDS and given to the whole sign-off run in both modes (``signoff run signoff/grado_dpd.toml -D build=build/post``). It took 14 minutes. The verdict was SIGNOFF FAIL, and apart from the rows of ``signoff/pending`` that no longer had anything under them, four checks missed:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 37 pins over; worst _093952_/A1 0.3425 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed
         fail setup/shift/SS: -3.4971 ns (at least 0), rst_n to u_reset.u_rst_sync.meta$_DFF_P_/D
   OPEN  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.054865 ns (at most 0.04705), u_control.access_wdata[12]$_DFFE_PP_/CLK
   OPEN  rtl          4 of 6 items passed
         fail registers: 1151 of 13733 registers' next states differ from the RTL
   OPEN  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M4: 5

Everything else passed on this layout: equivalence with the synthesized netlist, gate-level simulation of the bench on the final netlist, structure, crossings, placement, macros, grid, antennas, DRC (no marker outside the 16 rules that stock blocks break, on 56 of the 276 windows that the deck samples), the LVS trace, power, IR drop, parasitics, corners, constraints, exceptions, mutants and coverage.

Causes and fixes
----------------

The slew misses are at most 22 ps over the 320 ps library limit, on inputs driven through long global-route estimates that extraction made slower. Repair after the tree and after global route now aims 15% below the limit.

In shift mode rst_n kept its functional bound of one compute period, while its input budget is 40% of the 10 ns shift period. The tester holds the reset inactive while it shifts, so the shift constraints set it to 1.

The port-skew miss is one scan-chain end register (chain head or tail registers count as port registers) clocked 55 ps after the mean of the 115 port registers, against 47 ps allowed. It is read again on the next layout.

The rtl miss was read in ``points.txt``. Synthesis had flattened each unpacked register array of the regressor (``slot_word``, ``cubic_re`` and the like, ``tag_op``, ``tag_slot``, ``tag_addr``) into one vector named after element 0 (``cubic_re[0][0]`` to ``cubic_re[0][71]``), while the RTL names each element. The netlist's element 0 was thereby paired with the wrong RTL bits, and the cone behind those registers, the regressor's multiplier and the RLS inputs, followed as unmatched. The arrays are now packed, which gives the same bit names on both sides. The equivalence of the final and synthesized netlists was proved in full, and gate-level simulation of the bench passed, so the layout itself was not in question.

The five routing markers are the gain-column joints of post_drt2.

.. list-table::
   :header-rows: 1

   * - figure
     - post_trial
   * - setup WNS, func, SS / TT / FF
     - +13.0 / +239.0 / +298.9 ps
   * - hold WNS, func, SS / TT / FF
     - +11.8 / +7.6 / +2.9 ps
   * - clock latency (clk, SS, mean) and skew
     - 361 ps, 92 ps
   * - worst clock-pin slew (TT)
     - 54.2 ps
   * - port skew (clk, SS)
     - 54.9 ps, one register
   * - power, of which macros, leakage
     - 76.5 mW, 49.2 mW, 1.41 mW
   * - static IR drop
     - 2.89% (20.2 mV)
   * - placed cells, utilization
     - 88,444, 63.3%
   * - die
     - 230.0 x 117.2 um
   * - wire length
     - 551,481 um, none on M1, M8 or M9
   * - DRC markers judged / stock markers
     - 0 / 40,049

The power and the IR drop rest on the typical-only SRAM views and the specification's macro powers, so both are estimates. The IR drop leaves 0.11 points to the 3% limit.
