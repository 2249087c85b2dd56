Grado-DPD specification
=======================

Grado-DPD is the digital predistorter of one transmit chain of a radio-unit SoC. One instance linearizes the 64 power amplifiers of an analog subarray from a single far-field probe. It applies a memory polynomial of orders 1, 3 and 5 over three memory taps to every transmit sample, and adapts the polynomial by recursive least squares (RLS) from captured pairs of transmit and observation samples. The block is hardened as one flat ASAP7 macro, ``grado_dpd``, closed at 941 ps at the SS corner (0.63 V, 100 C), and then brought to the product's Vt mix by a leakage-recovery ECO.

The ports, registers, commands and memory windows are given in the interface manual. This document defines the function, the arithmetic, the clocking and the physical plan.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - 0.941 ns (1.0625 GHz)
     - 10 ns
     - every unit but the AHB slave
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - AHB slave and the ``hclk`` half of the bridge

The two clocks are asynchronous. In service the transmit stream runs at 983.04 MS/s, so about one ``clk`` cycle in 13 has ``tx_valid`` low. Mode ``func`` has ``scan_en`` at 0 and mode ``shift`` has it at 1. Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes.

Each clock is built as one register tree to these targets at the slow corner, in both modes. Every clock pin has a slew of at most 60 ps at the typical corner. Every port register, the first and last flop of each scan chain included, is clocked within 5% of the period of the mean arrival of the port registers of its clock (47 ps for ``clk``). No tree pin has a slew above the library limit of 320 ps. Insertion delay and the spread of arrival over all registers have no limit, and the project's clock report gives both for each clock, mode and corner. The constraints limit the slew of every clock path to 63 ps, at every tree pin of both clocks.

Every register has a synchronous reset or none. The compute reset ``rst`` comes from ``rst_n`` through the synchroniser ``dpd_sync`` and one distribution stage. The ``clk`` half of the bridge is reset by a synchronised copy of ``hresetn``, so that it always closes an open handshake. Each clock gate (``dpd_clock_gate``, the kit's ICG with its test enable on ``scan_en``) has its enable ORed with the reset of its domain, so gated registers see the reset. The reset lengths and dead times are given in the interface manual.

Number formats
--------------

Values are two's complement fixed point. Qm.n has m integer bits, including the sign, and n fractional bits.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - transmit, observation and predistorted samples
     - 2 x 16
     - Q1.15
   * - power index p = I^2 + Q^2 of a sample
     - 32, unsigned
     - integer of the sample's raw I and Q
   * - gain table entry G
     - 2 x 14
     - Q2.12
   * - DPD coefficient a(k, m)
     - 2 x 24
     - Q4.20
   * - beam factor b_k
     - 2 x 24
     - Q6.18
   * - error gain g
     - 2 x 16
     - Q4.12
   * - regressor phi(k, m) and error sample e(n)
     - 2 x 18
     - Q3.15
   * - P entry
     - 2 x 30
     - Q8.22

rne(v, n) denotes v / 2^n rounded to the nearest integer, ties to even. sat_w(v) clamps v to the range of a w-bit signed integer.

Forward path
------------

The forward path (``dpd_forward``) computes

    y(n) = sum over m = 0, 1, 2 of G_m(p(n - m)) x(n - m)

where x(n - m) is the m-th previous valid transmit sample and G_m is read from tap m's gain table. The delay line advances on valid samples only and holds zeros after reset. A cycle with ``tx_valid`` low gives ``pd_valid`` low and zero data.

The table index of a sample is p[30:25], or 63 when p[31] is set (I = Q = -32768 gives p = 2^31). All 64 entries are used: entry i covers |x|^2 from i/32 to (i + 1)/32.

With integers x = (xi, xq) and G = (gi, gq), the exact sums are

    re = sum over m of (gi xi - gq xq),  im = sum over m of (gi xq + gq xi)

and the output is pd_i = sat16(rne(re, 12)), pd_q = sat16(rne(im, 12)).

In bypass, pd equals tx with the same latency. Each output sample is wholly bypassed or wholly corrected, and a change of the bypass bit takes effect at one sample boundary.

The latency is fixed at 8 cycles: a sample taken at rising edge t appears at ``pd_i``, ``pd_q`` and ``pd_valid`` after edge t + 8. The pipeline is:

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - logic ahead of it
   * - 0
     - input, at the west edge
     - port, 424 ps
   * - 1
     - squares, carry-save
     - I^2 and Q^2 partial products
   * - 2
     - address latch of the three active gain tables
     - carry-propagate add, index, bank select
   * - 3
     - partial products
     - table read (218 ps, 240 ps with the 10% derate), bank mux, Booth selection of the gain by the early-encoded sample, first 3:2 level
   * - 4
     - two rows for each tap term
     - one reduction tree for each of re and im
   * - 5
     - tap terms
     - final adds
   * - 6
     - sum
     - three-tap complex add
   * - 7
     - rounded
     - round to nearest even, saturate
   * - 8
     - output, at the east edge
     - wire to the pins, 470 ps

All three taps read their tables in the same cycle for one output sample, and taps 1 and 2 use the registered indices of the previous valid samples. One bank-select register steers the six macro ports at edge 2, and a copy delayed by one cycle steers the read-data mux at edge 3. A swap is therefore exact: every output sample is computed wholly from the old tables or wholly from the new ones, and there is exactly one boundary.

Each macro's port is muxed by the bank-select bit: the forward path reads the active macro, and the table builder or the bridge reaches the idle one.

.. include:: units/forward.rst

Table builder
-------------

The table builder (``dpd_table_builder``) evaluates G_m at the centre of each bin, p_i = (2 i + 1)/64, for each tap m and index i, and writes the idle macro of that tap. Real and imaginary parts are evaluated alike and independently, from the shadow coefficients (see the sequencer). With c = 2 i + 1 and integers in Q4.20:

    h1 = a(3, m) + rne(a(5, m) c, 6)
    h2 = a(1, m) + rne(h1 c, 6)
    G  = sat14(rne(h2, 8))

h1 fits 26 bits and h2 27 bits, so neither needs a clamp. When all three idle macros are written, the builder requests the swap, which the forward path applies at the next clock edge.

.. include:: units/table_builder.rst

Capture
-------

The capture unit (``dpd_capture``) stores 256 pairs of a transmit sample and its observation in the capture memory. Transmit samples enter a 64-entry circular buffer on ``tx_valid`` while a pass is armed or capturing.

The observation of a transmit sample returns about a fixed loop delay after it. Both converters run on one sample clock, so the observation of a sample arrives L or L + 1 edges after the sample, where L is programmed in ``CAPTURE_CFG`` and the extra edge comes from the gaps, which each stream's clock crossing sets on its own. Counting samples alone cannot find the first pair, and a fixed delay alone cannot either, because the observation of the sample before the marked one can arrive at edge t0 + L. The capture is therefore aligned once, on a sample that follows a gap, and then counts samples:

1. The first trigger while armed is accepted. A trigger while idle or while capturing is ignored and counted in ``TRIGGER_IGNORED``.
2. The marked sample is the first transmit sample, taken at or after the edge that takes the trigger, whose preceding edge had ``tx_valid`` low. Let t0 be the edge that takes the marked sample.
3. The first observation taken at or after edge t0 + L is paired with the marked sample, and is written to capture word 0. The sample before it was taken at edge t0 - 2 or earlier, so its observation arrives at edge t0 + L - 1 or earlier and cannot be taken instead.
4. Each later observation is paired with the next transmit sample in the buffer and written to the next word, until word 255 is written.

In service about one edge in 13 has ``tx_valid`` low, so the marked sample comes within a few tens of edges of the trigger. A transmit stream may have no gap at all, but the delay of each observation, L or L + 1, then cannot be told from the streams. No sample is marked until a transmit gap has passed, so such a capture waits, and the capture time-out or an abort ends the pass. It never ends with guessed pairs.

The capture ends with error code 1 (slip) when an observation arrives with no unpaired transmit sample in the buffer, or when more than 64 transmit samples are unpaired after an edge. A sample taken at an edge enters the buffer before the observation taken at the same edge is paired. The time-out counts from the arm command.

.. include:: units/capture.rst

Regressor unit
--------------

The regressor unit (``dpd_regressor``) first computes the beam factors, on the beam-factor command, from the 64 entries of the active page of the path table:

    b_k = sum over e of c_e w_e |w_e|^(k - 1),  k = 1, 3, 5

In a pass it then forms, for snapshot j = 0 to count - 1 at capture word n = first + j stride, the nine regressors and the error sample:

    phi(k, m) = b_k x(n - m) |x(n - m)|^(k - 1),  e(n) = g z(n) - x(n)

where x is the transmit part and z the observation part of the capture word. The first word must be at least 2 and the last snapshot's word at most 255. A snapshot is ten words of the snapshot memory. One complex multiplier serves both phases.

.. include:: units/regressor.rst

RLS engine
----------

The RLS engine (``dpd_rls``) models the error as e(n) = phi(n)^T d, with no conjugate, as in the forward path. For each snapshot it updates the correction vector d (nine complex entries, cleared at the start of the pass) and the inverse-correlation matrix P (upper triangle, 45 entries) with the forgetting factor lambda = 1 - 2^-s:

    u = P conj(phi),  s = lambda + phi^T u,  r = 1/s,  k = r u
    xi = e - phi^T d,  d = d + k xi,  P = (P - k u^H) / lambda

One complex multiply-accumulate lane and a reciprocal unit do all the arithmetic. The matrix memory has one port, so each update runs in four phases:

.. list-table::
   :header-rows: 1

   * - phase
     - work
     - matrix port
     - cycles
   * - A
     - u = P conj(phi), each off-diagonal entry read once for each row of u that uses it
     - 81 reads
     - 81
   * - B
     - xi and s
     - none
     - 21
   * - C
     - r = 1/s, overlapping the end of B
     - none
     - 15
   * - D
     - k, d and P
     - 45 reads, 45 writes
     - 122

An update takes 235 cycles, within the bound of 256. The cycle-by-cycle schedule is given below. The pass ends with an error, and a unchanged, when phi^T u is negative (code 3), when s, u, k or a P entry overflows its format (code 4, nothing is clipped), or when a diagonal entry of P written in phase D is not positive (code 5).

.. include:: units/rls.rst

Coefficient update
------------------

At the end of the updates the engine computes the shadow coefficients

    a'(k, m) = base(k, m) - 2^-mu b_k d(k, m)

where base is the identity if the capture ran in bypass, and a otherwise. While the path is in bypass the observation shows the uncorrected amplifier, so the correction must be applied to the identity and not to a stored set that produced nothing. A coefficient that overflows Q4.20 ends the pass with code 6. The table builder builds from a', and a takes the value of a' in the cycle of the bank swap. An abort or an error discards a', so a always matches the active tables.

Sequencer
---------

The sequencer lives in the control unit. A pass, started by the arm command, runs:

1. armed: the capture buffer runs and the first trigger is awaited,
2. capturing: 256 pairs are written, and the bypass bit is recorded; if it changes during the capture the pass ends with code 8,
3. snapshots: the regressor unit writes the snapshots,
4. RLS: d is cleared and one rank-one update runs for each snapshot,
5. coefficient update: a' is computed,
6. table build: the builder writes the idle bank from a',
7. swap: the forward path swaps banks at the next edge, a takes a', and build-valid is set,
8. idle, with ``IRQ_STATUS[0]`` or ``IRQ_STATUS[1]`` set.

The beam factors are computed by their own command before a pass, and the pass uses them as they stand. The arm command is refused until beam-valid and g-valid are set, so the error gain used by the snapshots always belongs to the beam factors of the pass. A new beam-factor command clears g-valid.

.. include:: units/control.rst

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - words x bits
     - owner
     - contents
   * - ``u_gain_t{0,1,2}_b{0,1}``
     - ``fakeram7_64x28``
     - 64 x 28
     - forward path, table builder
     - gain G_m(p_i)
   * - ``u_capture_mem``
     - ``fakeram_256x64``
     - 256 x 64
     - capture, regressor
     - transmit and observation pairs
   * - ``u_snapshot_mem``
     - ``fakeram_256x64``
     - 256 x 64
     - regressor, RLS
     - 25 snapshots of ten words
   * - ``u_path_mem``
     - ``fakeram7_128x64``
     - 128 x 64
     - regressor, bridge
     - two pages of 64 elements
   * - ``u_matrix_mem``
     - ``fakeram7_128x64``
     - 128 x 64
     - RLS
     - 45 entries of P

Each macro sits behind a wrapper (``dpd_sram_64x28``, ``dpd_sram_128x64``, ``dpd_sram_256x64``) and has a behavioural model in ``rtl/sim``, because the kit ships only stubs for some of them. Read data are valid after the edge that follows the read. The macros have a typical timing view only, so timing derates them by 10%, and every figure that rests on them is an estimate.

Size
----

The tap count is 3. The plan allowed 2 or 3 after a trial synthesis, but the ten macros that the block must hold include a pair of gain tables for every tap, so only 3 taps use them all. The first full-size synthesis (run synth-1 in ``runs/``) gave the figures below.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - synth-1
   * - cells before scan
     - about 39,000
     - 89,859
   * - flip-flops
     - about 9,000
     - 12,337
   * - standard-cell area
     - about 5,200 um2
     - 11,931 um2

The count lies within the limit of 100,000 placed cells, but well above the estimate. Most of the difference is in the arithmetic that the estimate sized too small: the RLS lane's four 30x30 products and its coefficient store, the reciprocal unit's own multipliers, and the regressor unit's 24x24 complex multiplier, which keeps full width because narrower operands lose up to 8 least significant bits of the fifth-order regressors. The core follows the synthesised area at 56% utilization, so it is larger than the planned 167 x 84 um, and the floorplan in the implementation manual is derived from it.

RTL freeze
----------

The RTL is frozen as of commit c9cf58d, whose last change packed the regressor's register arrays so that the final netlist and the RTL name every register alike (run post_trial). The die that 56% utilization gives at the floorplan of the netlist that run block-3 signs off is 229.932 x 117.180 um (26,943 um2), with a core of 25,462 um2. That outline is now fixed in the flow settings and no longer moves with the synthesized area (block-1, whose core was sized from its own netlist, had 229.554 x 117.180 um). The die area is held to at most 26,950 um2. From the freeze on, an RTL change needs a reason from a report, a review or a failing test.
