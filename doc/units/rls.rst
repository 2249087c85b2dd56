Internal formats
~~~~~~~~~~~~~~~~

Every quantity of the update is held as an integer with a fixed binary point, and every product is accumulated exactly before one rounding. The formats are:

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - computed as
   * - u
     - 2 x 30, Q8.22
     - U_i = rne(sum over j of P(i, j) conj(phi_j), 15)
   * - s
     - 40, Q12.28
     - S = rne(2^9 Lambda + sum over i of Re(phi_i U_i), 9)
   * - r = 1 / (lambda s)
     - mantissa R in Q3.27 and exponent E
     - see below
   * - k / lambda
     - 2 x 30, Q5.25
     - K_i = rne(R U_i, 24 + E)
   * - xi
     - 2 x 30, Q8.22
     - X = rne(2^22 e - sum over j of phi_j D_j, 15)
   * - lambda xi
     - 2 x 30, Q8.22
     - X' = rne(Lambda X, 28)
   * - d
     - 2 x 30, Q8.22
     - D_i = rne(2^25 D_i + K_i X', 25)
   * - P after the update
     - 2 x 30, Q8.22
     - P'(i, j) = rne(L P(i, j) - K_i conj(U_j), 25)

Products of complex values are complex, and each part of a complex result is rounded on its own. The constants depend only on s: Lambda = 2^28 - 2^(28 - s) is lambda in Q2.28, exactly, and L is 1 / lambda in Q5.25, rounded to nearest (the ratio 2^(25 + s) / (2^s - 1) has an odd denominator, so it never ties). L is 2^26 for s = 1.

P(i, j) for i > j is the conjugate of the stored entry (j, i). The imaginary part of a diagonal entry is taken as 0 wherever the engine reads it, and 0 is written in its place. Bits [63:62] and [31:30] of a matrix word, and bits [63:50] and [31:18] of a snapshot word, are ignored on read.

Only the real part of phi^T u is formed, because its imaginary part is zero for a Hermitian P and is rounding noise here.

Division by lambda
~~~~~~~~~~~~~~~~~~

The engine keeps k divided by lambda, K = u / (lambda s), and multiplies xi by lambda instead, so that

    P' = (P - k u^H) / lambda = L P - K u^H,   d' = d + k xi = d + K (lambda xi)

Each new entry of P is then the sum of two products that the lane accumulates before its single rounding. The only difference from an exact division is the rounding of L, a relative error below 2^-26, which acts as a change of lambda of the same size.

Reciprocal
~~~~~~~~~~

The reciprocal unit takes S and returns R and E with 1 / (lambda s) = R 2^-(27 + E), where R is in Q3.27, above 0.5 and at most 2, and E runs from -1 to 10. It runs Newton's iteration for 1 / m on the normalised mantissa m of s, and applies L in the second step. All values below are unsigned integers.

1. z = 38 - msb(S), the shift that brings the leading one of S to bit 38. S is at least 2^27 because s is at least lambda.
2. T = floor(S 2^z / 2^9), a 30-bit mantissa with its leading one at bit 29, so m = T / 2^29.
3. Y = seed(T[28:22]) 2^11, where seed(i) = 2^18 / (257 + 2 i) rounded to nearest, a 10-bit value.
4. First step: F = 2^30 - 1 - floor(T Y / 2^21), then Y = rne(Y F, 29).
5. Second step: F = 2^30 - 1 - floor(T Y / 2^21), G = rne(L Y, 18), then R = rne(G F, 30).
6. E = 10 - z.

F stands for 2 - m y in Q1.29, with its last bit taken as a ones' complement. T Y / 2^21 stays below 2^30, and in the second step F differs from 2^29 by less than 2^15. R is within 3 units of its last place over the whole range of s and lambda. The largest error is 2.98 units, at lambda = 1 - 2^-13 and T = 537,828,443 with the nine bits of S below T set. It was found by ``tests/unit/rls/recip_bound.c``, which takes these steps for every T and every lambda, with the bits below T all clear and all set, since the error is monotonic in them.

Coefficient update
~~~~~~~~~~~~~~~~~~

After the last update of a run, the shadow set is

    a'(c) = base(c) + rne(-b_k D_c, 20 + mu),  k = floor(c / 3)

where b_k is Q6.18, D_c is Q8.22, and base is the identity when ``base_identity`` is high and the committed set otherwise. The product is rounded once, so the result equals rne(2^(20 + mu) base(c) - b_k D_c, 20 + mu). A part that does not fit 24 bits ends the run with code 6, in the order c = 0 to 8.

Errors
~~~~~~

A run ends with an error at the first result, in the order in which the engine forms them, that fails one of these checks:

.. list-table::
   :header-rows: 1

   * - code
     - check
   * - 3
     - the rounded phi^T u is negative, that is, S is below Lambda (a negative S beyond 40 bits included)
   * - 4
     - a part of U, K, X, D or a P entry does not fit 30 bits, or a positive S does not fit 40 bits
   * - 5
     - the real part of a new diagonal entry is zero or negative
   * - 6
     - a part of a new coefficient does not fit 24 bits

The order of results in one update is: U_0 to U_8, S, X, X', K_0, then for each row i, K_(i+1) (for i below 8), P'(i, i) to P'(i, 8), and D_i. X' cannot overflow, because lambda is below 1. For a diagonal entry only the real part is checked, for overflow before sign. A P entry that fails is not written, and every entry written before it is kept, so the matrix holds a mix of old and new entries after an error. The engine state and the shadow set are not defined after an error.

Overflow of X and D is checked, and code 4 covers it, although with a positive definite P in range neither is reached before a P entry or a coefficient overflows.

Datapath
~~~~~~~~

One complex multiply-accumulate lane does all the products of the update. It multiplies a 30-bit complex operand x by a 30-bit complex operand y, with optional conjugation of either and negation of the product, and accumulates a group of consecutive products in a carry-save accumulator. Each of the four real products Booth-encodes a different operand (x_re y_re and x_im y_im encode y, x_re y_im and x_im y_re encode x), so that every operand register feeds one product only.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - read
     - matrix and snapshot memories read, register operands (u, d, xi, lambda xi, gains, constants) selected
   * - issue
     - operands from the memories or the read stage, Booth encoding, signs
   * - tree
     - 30 partial-product rows per part, the sign constant, half an LSB of the result on the first product of a group and the preload of d, reduced to four rows by six 3:2 levels
   * - accumulate
     - the one-cycle loop: four rows and the two accumulator rows to two, with the accumulator cleared on the first product of a group
   * - add, two stages
     - 64-bit carry-propagate add, first three independent chunks of 22, 21 and 21 bits, then their carries as increments
   * - shift
     - arithmetic shift right by the rounding shift (9 to 35), and the tie test on the bits below it
   * - round
     - LSB cleared on a tie, range checks, results written to their registers or to the matrix memory

An op formed at cycle t reads at t + 1, issues at t + 2 and is rounded at t + 8, and an op that uses its result can be formed at t + 8. Because the sum already holds half an LSB, rne needs no increment: the shifted sum is the result, with its LSB cleared when the bits below it are all zero. The accumulator holds 64 bits, and no group of the update reaches 2^62, so the carry-save sums are exact.

The reciprocal unit has its own 30 x 24 multiplier (12 Booth rows, a two-row tree and the same two-stage add) and runs in fifteen cycles from its start. u and d are held in registers, nine complex entries each, with the gains of the current and the next row of phase D. The two coefficient sets are registers. The engine's registers run on a clock gated by busy, the start inputs, the done pulses and reset, and the committed set on a clock gated by commit and reset.

Schedule
~~~~~~~~

Every update takes 235 cycles, counted from the cycle in which the first op of phase A is formed to the last write of phase D. The cycles below are those in which ops are formed.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - ops
     - matrix port
   * - A
     - 0 to 80
     - u_i = sum over j of P(i, j) conj(phi_j), 81 products, column i above the diagonal then row i
     - 81 reads
   * - B
     - 81 to 100, 108
     - phi^T u and lambda (10), e and phi^T d (10), lambda xi (1)
     - none
   * - C
     - 99 to 113
     - reciprocal, started from the register that holds S
     - none
   * - D
     - 113 to 226
     - K_0 and five empty slots, then for each row i: K_(i+1), two products for each entry (L P, then - K_i conj(u_j)), and d_i
     - 45 reads, 45 writes, the last at cycle 234

Phase D reads an entry one cycle after the op that uses it is formed and writes it nine cycles after its second op, so reads fall on odd cycles and writes on even ones, and the single port never sees both. The gain of row i + 1 is formed at the start of row i, eight cycles or more before its first use. Entries are updated row by row in memory order. Phase A reads every off-diagonal entry twice, once for each row of u that uses it, because one accumulator forms one u_i at a time. The port is therefore busy 81 cycles in A and 90 in D. In the first update of a run the ops that read d select nothing, which makes d zero without clearing it.

After the last update the nine coefficient ops run, one a cycle, and the base is added one cycle after each is rounded. ``run_done`` follows 20 cycles after the last update, so a run of n snapshots ends 235 n + 20 cycles after ``run_start``.

Control signals
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - behaviour
   * - ``run_start``, ``p_init``
     - taken while idle; ``count``, ``s``, ``mu``, ``base_identity`` and ``delta_exp`` are registered in that cycle
   * - ``busy``
     - high from the cycle after a start until the cycle before the done pulse; the engine owns the matrix port while it is high
   * - ``run_done``
     - one cycle; ``error`` and ``error_code`` are valid with it and held until the next start
   * - ``p_init_done``
     - one cycle, 47 cycles after ``p_init``, after the 45 writes
   * - ``p_writing``
     - high during P initialisation and from the start of phase D of each update to its last write
   * - ``update_cycles``
     - the longest update completed in the current run (235), cleared by ``run_start`` and held after the run
   * - ``abort``
     - returns the engine to idle at the next edge, with no done pulse; a matrix write in the cycle of the abort completes and none follows, and the committed set is kept
   * - ``commit``
     - copies the shadow set into the committed set at the next edge
   * - ``coef_*``, ``shadow_*``
     - combinational from registers; the committed set reads as the identity from reset until the first commit, and a select above 8 reads 0

The snapshot read port is driven from registers, and ``snap_rd_en`` is low while idle.

Verification
~~~~~~~~~~~~

The unit test (``tests/unit/rls/run.py``) drives the engine in Verilator with the behavioural memory models and compares every observed value with the reference model, bit for bit. It covers P initialisation, runs of 1 to 25 random well-conditioned snapshots with s from 2 to 15 and mu from 0 to 15 on both bases, commits and readback of both coefficient sets, every error code (3, 4 from u, s, k and a P entry, 5 and 6, with the matrix read back after the error), an abort in P initialisation, in each phase of an update and in the coefficient update, and the cycle counts above. A second test runs the reciprocal unit alone on 3,000 values of s and lambda, and a third holds the model to a double-precision RLS.

Against a double-precision RLS on the same quantised snapshots (25 updates, 9 coefficients), d stays within 4 units of its last place and P within 4 units for s of 4 or more; with s = 2 the error in P grows to about 11 units, because every update divides the rounding error by lambda.
