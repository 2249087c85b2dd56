Build schedule
~~~~~~~~~~~~~~

The builder handles the taps in order 0, 1, 2. For each tap it spends three cycles loading a(1, m), a(3, m) and a(5, m) through ``coef_sel`` (c = m, m + 3, m + 6) into its own registers, then issues 128 evaluations (index 0 to 63, the real part and then the imaginary part of each), then waits seven cycles for its pipeline to empty. One real datapath serves both parts, one evaluation a cycle.

With ``start`` taken at edge s, the times are:

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - ``busy`` rises
     - s
   * - coefficients of tap m read
     - s + 138 m + 1 to s + 138 m + 3
   * - word i of tap m written
     - s + 138 m + 12 + 2 i
   * - last write (tap 2, word 63)
     - s + 414
   * - ``swap`` high in the cycle before, bank toggles
     - s + 415
   * - ``busy`` falls
     - s + 415

A build therefore takes 415 cycles. ``busy`` is high in the swap cycle. The shadow coefficients must stay unchanged from edge s until the swap. Each write has ``idle_en`` and ``idle_we`` high for one cycle, ``idle_tap`` = m, ``idle_addr`` = i and ``idle_wdata`` = {G re, G im}. The idle bank is written in full, so no entry of an earlier build remains.

Horner pipeline
~~~~~~~~~~~~~~~

Each evaluation passes through seven steps. A product by c = 2 i + 1 is formed as one shifted copy of the operand for every set bit of c, reduced to carry-save in one step and added in the next, because c has only 7 bits.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - bits
   * - 1
     - a5 c in carry-save
     - 2 x 33
   * - 2
     - a5 c, and a3 of the same part
     - 33, 24
   * - 3
     - h1 = a3 + rne(a5 c, 6)
     - 26
   * - 4
     - h1 c in carry-save
     - 2 x 33
   * - 5
     - h1 c, and a1 of the same part
     - 33, 24
   * - 6
     - h2 = a1 + rne(h1 c, 6)
     - 27
   * - 7
     - G = sat14(rne(h2, 8)), then the write of the pair
     - 14

The real part of each index is held for one cycle and written together with the imaginary part.

Start and abort
~~~~~~~~~~~~~~~

``start`` is taken only while the builder is idle, and a ``start`` while it is busy is ignored. ``abort`` returns the builder to idle at the edge that takes it, and ``busy`` is low after that edge. ``swap`` is gated by ``abort``, so an abort in the swap cycle also cancels the swap. A write presented in the cycle of an abort still lands, and the idle bank is then left partly written. ``abort`` wins over a ``start`` in the same cycle.

Clock gating
~~~~~~~~~~~~

Every register of the builder is clocked through its own ``dpd_clock_gate``, enabled by ``busy | start | rst`` with the test enable on ``scan_en``. The builder is idle outside a build, so the clock is off for nearly all the time. ``busy`` is part of the enable, so the edge that ends a build or takes an abort is still clocked.

Timing
~~~~~~

Unit synthesis to LVT cells at SS gives a worst register-to-register slack of 98 ps at 941 ps, with 28 ps of uncertainty and a 5% derate, before placement. The unit has about 3,200 cells, of which 542 are flip-flops.
