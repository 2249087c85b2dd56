post_sram_clock: SRAM clock pins on the register tree
=====================================================

The first trial of the tree stage ran on an early placed database of the flow (about 31,000 cells from part of the RTL, all ten macros, setup missed by about 650 ps). It hung each SRAM clock pin straight onto the nearest leaf net of the register tree. Four SRAMs of the gain column and the path table landed on one leaf, and the clock report at SS read:

.. code-block:: text

   clk   im[0][8]$_DFF_P_/CLK                    sink  191.5 ps  307.0 ps
   clk   clkbuf_regs_0_clk/A                     cell  178.9 ps
   clk   clkbuf_0_clk/A                          cell  175.2 ps
   clk   u_forward.u_gain_t1_b1.u_macro/clk      sink  142.0 ps  305.7 ps

Two faults showed. The overloaded leaf (four 25 fF SRAM pins 8 to 22 um away, on top of its flops) gave 191 ps of slew at its flops and made them and its SRAMs the latest sinks of the tree. The wire from the ``clk`` port to the root buffers stayed on the outside driver (``BUFx2_ASAP7_75t_R``), which gave 175 ps at the root buffer inputs.

Each SRAM now gets a leaf buffer of its own beside its clock pin, fed from the net that feeds the nearest register leaf buffer, and a ``BUFx12f_ASAP7_75t_L`` goes in at each clock port once the tree stands. A buffer inserted at the port before the tree stopped the tree builder from building anything below it (``CTS-0105 Net "clk" already has clock buffer``), so it is inserted afterwards.

.. list-table::
   :header-rows: 1

   * - figure at SS, estimated parasitics
     - SRAM on a leaf
     - SRAM leaf buffers, port buffers
   * - worst slew at a register clock pin
     - 191.5 ps
     - 48.6 ps
   * - worst slew at any tree pin
     - 191.5 ps
     - 122.8 ps (a leaf buffer input)
   * - slew at the root buffer inputs
     - 175.2 and 178.9 ps
     - 50.0 and 59.6 ps
   * - register insertion delay, min to max
     - 232 to 307 ps
     - 189 to 232 ps
   * - SRAM insertion delay
     - up to 306 ps
     - 211 to 228 ps
   * - hold buffers inserted
     - 1,203
     - 926

Both trials cut setup repair short at 30 iterations, because that database misses setup by far, so their slack says nothing. The SRAM pins had been counted among the flops by the first version of the clock report, and the SRAM row of the first column was read from its per-pin file.
