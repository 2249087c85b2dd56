Grado-DPD netlist checks
========================

Two gate-level simulations of ``grado_dpd`` cover what the sign-off command does not: a four-state simulation of the synthesised netlist, in which no control output may be unknown once reset has acted, and a shift simulation of every scan chain of the stitched netlist. Both run in Icarus Verilog with the kit's standard-cell models and the macro models in ``rtl/sim``. Each prints a line that starts with PASS or FAIL and gives the reason, and exits with a non-zero status on failure.

Cell models
-----------

The kit holds Verilog models of its RVT cells only. The checks read them where they lie and write renamed copies for the LVT and SLVT cells into ``build/netcheck/cells``, because the three flavours differ only in timing. The copies of the sequential models give every flop output a clock-to-output delay of 10 ps, and every other model has zero delay.

The sequential cells are built from user-defined primitives whose first input is a timing-check notifier. Icarus does not run the timing checks, so the notifier never changes and a violation never makes a flop unknown. The delayed copies of clock and data that the checks would drive are connected straight to the pins, which Icarus does by itself. Icarus reports that it does not support ``ifnone`` with an edge-sensitive path in the model of ``DFFASRHQNx1``, once for each flavour. The design has no such cell and the path delays are not used, so the message is harmless.

Icarus 13 returns a wrong result for ``$isunknown`` of a concatenation of nets. The testbench therefore tests for unknown bits with an XOR reduction.

Four-state reset simulation
---------------------------

The synthesised netlist starts with every flop, latch and macro word unknown. Both clocks run from time zero, and both resets are asserted for exactly their minimum lengths from the interface manual (section Resets) and then released. Every other input is held at a known idle value.

.. list-table::
   :header-rows: 1

   * - input
     - stimulus
   * - ``clk``
     - 0.941 ns period
   * - ``hclk``
     - 2.5 ns period
   * - ``rst_n``
     - low for 8 rising edges of ``clk``, released at a falling edge
   * - ``hresetn``
     - low for 6 rising edges of ``hclk``, released at a falling edge of ``hclk``
   * - ``tx_valid``, ``obs_valid``, ``cap_trigger``, ``scan_en``, ``ahb_hsel``, ``ahb_htrans``
     - low
   * - ``ahb_hready``
     - high
   * - ``ahb_hsize``
     - 2 (word)
   * - other data and address inputs
     - zero

The outputs are sampled at every falling edge of their own clock until 400 cycles of ``clk`` after the release of ``rst_n``.

.. list-table::
   :header-rows: 1

   * - output
     - rule
     - checked from
   * - ``pd_valid``
     - known
     - the fourth rising edge of ``clk`` that samples ``rst_n`` low
   * - ``pd_i``, ``pd_q``
     - zero while ``pd_valid`` is low, known while it is high
     - the same edge
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - known
     - the first rising edge of ``hclk`` that samples ``hresetn`` low
   * - ``irq``
     - known
     - the release of ``hresetn``

Twenty ``hclk`` cycles after both resets are released, three AHB-Lite reads must end with OKAY and return known values: ``ID`` (0x47445044), ``CTRL`` (0x00000001) and ``STATUS`` (0x00000000). The macros keep unknown contents throughout, so the simulation also shows that no control output depends on an unwritten macro word.

The check is run from the repository root on ``build/flow/1_synth.v`` by default, or on the netlist given::

    python3 tests/netlist/four_state.py [NETLIST]

Scan chains
-----------

The check first traces the chains in the stitched netlist. From each scan input (``SI``) and each ``scan_out`` pin it walks back through buffers and inverters to the flop output or ``scan_in`` pin that drives it, and then follows the nine chains from ``scan_in`` to ``scan_out``. A stage inverts when it is taken from ``QN``, as in every ``SDFH`` cell, and every inverter on a link inverts once more, so each chain's inversion is the parity of the two counts. The clock of each flop is traced back through buffers and clock gates to a clock pin. The trace fails on any of the following:

- a flop that is not a scan flop, or a scan flop on no chain,
- a scan enable that does not come from ``scan_en`` without inversion,
- a scan input or ``scan_in`` pin that drives no scan input or more than one, a loop, or a chain that ends at another chain's ``scan_out``,
- a chain with flops on more than one clock, or on the wrong clock (chains 0 to 7 on ``clk``, chain 8 on ``hclk``),
- a chain whose last flop is the first stage of a synchroniser.

The first stage of a ``dpd_sync`` is found by its register name, ``meta``, and the check fails when it finds none.

The simulation then drives ``scan_en`` high and shifts a pattern into all nine chains at once: 0, 1 and then a pseudo-random sequence, different for each chain. The clocks have a 10 ns period and rise together. ``scan_out`` must repeat each chain's pattern exactly its traced length later, inverted when its parity is odd. Because every flop starts unknown, ``scan_out`` must also still be unknown one cycle before the first bit arrives. Two further runs shift with ``clk`` alone and with ``hclk`` alone, so that a chain that crosses clocks also breaks in simulation. When a chain fails, the bench reports which shift, if any, the output fits.

The check is run from the repository root on the latest of ``build/flow/3_3_place`` and ``build/flow/3_2_stitch``, taking the ``.v`` file if the flow wrote one and otherwise writing the netlist from the ``.odb`` with OpenROAD into ``build/netcheck``::

    python3 tests/netlist/scan_shift.py [NETLIST.v | DATABASE.odb]

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - netlist
     - result
   * - four-state reset simulation
     - ``1_synth.v`` of three successive syntheses, with 12,518, 12,511 and 12,512 flops
     - PASS, 1,118 checks, and the three reads returned their reset values
   * - scan chains
     - ``3_2_stitch.odb``, 12,518 scan flops
     - PASS
   * - scan chains
     - ``3_3_place.odb``, 12,511 scan flops, with port buffers on ``scan_in`` and ``scan_out``
     - PASS

Both scan runs found five synchroniser first stages, none of them at the end of a chain. Every chain shifted in its traced length with both clocks and with its own clock alone. The chains of the ``3_3_place`` run:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - length
     - inverted
   * - 0, 2, 4, 6
     - ``clk``
     - 1,552
     - no
   * - 1, 3, 5, 7
     - ``clk``
     - 1,553
     - yes
   * - 8
     - ``hclk``
     - 91
     - yes

In ``make signoff`` of run block-4 both checks passed: the four-state simulation on ``1_synth.v`` (12,496 flops) with 1,118 checks, and the scan simulation on the finished ``6_final.odb`` with nine chains of 1,550, 1,551, 1,550, 1,551, 1,551, 1,550, 1,551, 1,551 and 91 flops, each shifted with both clocks and with its own clock alone.

The four-state simulation takes about 20 seconds. The scan simulation takes about 5 to 6 minutes, because every flop and most of the logic behind it toggle in every cycle, and it runs the two clock arrangements as two processes side by side (up to 1.4 GB each).

Failures on broken netlists
---------------------------

Each check was seen to fail on a broken copy of a good netlist. ``tests/netlist/break_netlist.py`` writes the copy into ``build/netcheck/cases``, so that a failure can be repeated on any later netlist, for example::

    python3 tests/netlist/break_netlist.py reset_cut build/flow/1_synth.v
    python3 tests/netlist/four_state.py build/netcheck/cases/reset_cut.v

The scan faults are made in the same way from the Verilog that the scan check writes (``build/netcheck/3_2_stitch.v``). Each broken copy differs from the good netlist in one or two pin connections.

.. list-table::
   :header-rows: 1

   * - fault
     - change to the good netlist
     - what was seen
   * - ``reset_cut``
     - ``D`` of the flop behind ``pd_valid`` is taken from its own ``QN``, so the flop never leaves the unknown state
     - FOUR-STATE FAIL, ``pd_valid`` unknown from 3.768 ns on, 404 of 1,118 checks failed
   * - ``chain_skip``
     - ``SI`` of a flop in the middle of chain 3 is taken from the input of its predecessor
     - SCAN FAIL, the trace finds a flop output that drives two scan inputs and 778 flops on no chain, and the simulation shows chain 3 shifting in 1,553 cycles, inverted, instead of 1,554
   * - ``scan_enable``
     - ``SE`` of a flop in the middle of chain 5 is tied low
     - SCAN FAIL, the trace reports the constant scan enable, and the simulation shows chain 5 unknown at ``scan_out`` in every sample
   * - ``chain_mix``
     - a flop of chain 2 and a flop of chain 8 swap places
     - SCAN FAIL, the trace reports that chains 2 and 8 mix clocks. Both chains still shift correctly with the two clocks together, and both fail in every sample with their own clock alone

Limits
------

Both simulations have no timing checks, so they show function only. With zero-delay flops, a netlist with a built clock tree shows false races between flops whose clocks pass through different numbers of buffers and clock gates. On the routed block of run block-1, whose chain ends had been moved after the tree, the shift simulation showed chains 1, 3, 4 and 6 between 3 and 22 cycles short, although the traced chains were whole. The 10 ps clock-to-output delay removes those races, and the same netlist then passed. The hold timing of the scan links is sign-off's, in mode ``shift``. The synchroniser first stages are recognised by name only, and the rule that no chain ends on one was never seen to fail, because no broken netlist was made for it. The four-state simulation exercises reset and three register reads, not traffic on the sample ports.
