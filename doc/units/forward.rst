Forward pipeline
~~~~~~~~~~~~~~~~

Each edge of the pipeline table above holds the following registers. The flip-flop counts are those left after synthesis removes bits that are constant.

.. list-table::
   :header-rows: 1

   * - edge
     - registers
     - flip-flops
   * - 0
     - transmit sample, valid, bypass bit
     - 34
   * - 1
     - Booth code of I and Q, power p as three carry-save rows, valid, bypass bit
     - 135
   * - 2
     - Booth code of x(n), index delay line, bank select and its delayed copy, valid, bypass bit, and the address latches inside the three active macros
     - 64
   * - 3
     - twelve partial-product rows for each of the six tap terms, Booth codes of x(n - 1) and x(n - 2), valid
     - 1,285
   * - 4
     - two rows for each tap term, valid
     - 361
   * - 5
     - six tap terms (re and im of three taps), valid
     - 193
   * - 6
     - re and im sums, valid
     - 65
   * - 7
     - re and im, rounded and saturated, valid
     - 33
   * - 8
     - ``pd_i``, ``pd_q``, ``pd_valid``
     - 33

Three more flip-flops hold the tap and bank of the last idle access, 2,206 in all.

Only the valid bits, the delay line, the bank select and the output register are reset. The arithmetic works modulo 2^32 throughout, which is exact because every tap term and the three-tap sum lie within 32-bit two's complement (each term is at most 2^29 in magnitude).

Booth encoding
~~~~~~~~~~~~~~

The sample is encoded once, in stage 1, as eight radix-4 Booth digits d_k = -2 x[2k+1] + x[2k] + x[2k-1], each held as three bits (one, two, negative). The same code selects the partial products of I^2 and Q^2 in stage 1 and of the four real products of every tap in stage 3. The term gq xq enters the real part with a negative sign, so its digit signs are inverted.

A gain partial product is d_k G, which fits 15 bits. A negative digit is formed as the ones' complement of the selected multiple, and the missing 1 goes into a separate row of sign bits at bit 2k. Every row is offset by 2^14 (its sign bit inverted) so that no sign extension is needed. The offsets of one product sum to 2^14 (4^8 - 1)/3, and the constant 0xD5558000 in the stage-4 tree removes those of both products of a tap term modulo 2^32. The squares use 17-bit rows, an offset of 2^16 and the constant 0x55560000 in the same way.

The first 3:2 level of stage 3 reduces the nine rows of each product to six. Stage 4 reduces the twelve rows of a tap term and the constant to two.

Delay line
~~~~~~~~~~

The indices of x(n - 1) and x(n - 2) advance at edge 2 and their Booth codes at edge 3, in both cases only at an edge that takes a valid sample into that stage. Tap 0 uses the edge-2 copy of the current sample. After reset the delay line holds the code of zero, so the first corrected samples see x(n - 1) = x(n - 2) = 0. The delay line also advances in bypass, so a corrected sample that follows bypassed ones uses them as its history.

Gain-table banks
~~~~~~~~~~~~~~~~

The active macro of each tap is read with its chip enable high in every cycle in which a valid sample is in stage 1, and is idle otherwise. The idle macro of each tap is connected to the idle port. A macro port is never shared between the forward path and the idle port in one cycle.

``bank`` is the number of the active bank and toggles at every edge at which ``swap`` is high. Let ``swap`` be high before edge E. The sample taken at edge E - 2 is the last one read from the old bank, and the sample taken at edge E - 1 is the first one read from the new bank, so its output at edge E + 7 is the first corrected from the new tables. The read-data mux uses the copy of ``bank`` taken at edge 2, so each sample is corrected wholly from one bank. A swap may be asserted as early as the cycle of the last write to the idle bank, because that write lands at the edge that makes the bank active.

Idle port
~~~~~~~~~

An access presented with ``idle_en`` high before edge k goes to macro ``u_gain_t<idle_tap>_b<1 - bank>``, where ``bank`` is the value before edge k. An access in the cycle of a swap therefore still reaches the bank that was idle before the swap. A write stores ``idle_wdata`` at edge k. A read returns the word on ``idle_rdata`` after edge k, and the word stays there until the next idle access or until the macro becomes active and is read by the forward path. A write cycle also returns the old word. ``idle_tap`` = 3 addresses no macro and reads as zero.

Bypass
~~~~~~

The bypass bit is sampled with the sample at edge 0 and travels with it to stage 3. There it replaces the gains read from the tables by 1.0 (4096 in Q2.12) for tap 0 and by zero for taps 1 and 2, so the output is exactly rne(4096 x, 12) = x. The full multiplier path is used in bypass, and no extra registers are needed to carry the sample. A sample taken at an edge with ``bypass`` high is bypassed as a whole, and the next one can be corrected.

Timing
~~~~~~

The critical stage is 3: the macro read (218 ps, 240 ps with the 10% derate), the bank and bypass mux, the fan-out of each gain bit to 32 Booth selectors, the selection and one 3:2 level. Unit synthesis to LVT cells at SS, with buffering, gives the figures below at 941 ps with 28 ps of uncertainty and a 5% derate, before placement and wire. They rest on the typical-only macro view and are estimates.

.. list-table::
   :header-rows: 1

   * - stage
     - worst slack, ps
   * - 1 (squares)
     - 156
   * - 2 (index into the macro address latch)
     - 206
   * - 3 (macro read to partial products)
     - 413
   * - 4 (reduction tree)
     - 431
   * - 5 (tap terms)
     - 522
   * - 6 (three-tap sum)
     - 126
   * - 7 (rounding and saturation)
     - 615

The high-fanout nets are the bank copy (84 mux selects), the bypass bit (84), the valid bit that advances the Booth-code delay line (97) and the sample and code bits (about 30 each). They need buffer trees from synthesis and placement repair. Without them the bank copy alone costs about 1 ns.
