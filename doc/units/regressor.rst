Beam-factor arithmetic
~~~~~~~~~~~~~~~~~~~~~~

All values are integers in the formats given. A product of two complex values is exact, rne of a complex value rounds each part, and sat of a complex value clamps each part. For each element e of the page, with w = (wr, wi) and c = (cr, ci) in Q1.15:

    p = rne(wr^2 + wi^2, 9)      (Q3.21)

    u = rne(c w, 9)              (Q3.21)

    v = rne(p u, 22)             (Q4.20)

The three sums run over the 64 elements in units of 2^-30, and each factor is rounded once:

    B1 = sum of c w,  B3 = sum of rne(p u, 12),  B5 = sum of rne(p v, 11)

    b_k = sat24(rne(B_k, 12))    (Q6.18)

B1 is exact. None of p, u and v needs a clamp, and the sums fit 42 bits.

Snapshot arithmetic
~~~~~~~~~~~~~~~~~~~

For snapshot j at capture word n = first + j stride, and for each tap m with x = x(n - m) in Q1.15:

    p = rne(xr^2 + xi^2, 9)      (Q3.21)

    t3 = rne(p x, 15)            (Q3.21)

    t5 = rne(p t3, 22)           (Q4.20)

    phi(1, m) = sat18(rne(b1 x, 18))

    phi(3, m) = sat18(rne(b3 t3, 24))

    phi(5, m) = sat18(rne(b5 t5, 23))

With x = x(n), z = z(n) and g in Q4.12, the error sample is rounded once:

    e(n) = sat18(rne(g z - 2^12 x, 12))

Snapshot j takes words 10 j to 10 j + 9 of the snapshot memory, phi(k, m) at 10 j + 3 i + m for the orders k = 1, 3, 5 (i = 0, 1, 2) and e(n) at 10 j + 9. ``SATURATED`` counts the real and imaginary parts that sat18 changed, from the start of the snapshot command.

Against double-precision arithmetic on random data, as checked by the unit test, every regressor and error part is within one least significant bit of Q3.15 when the exact value is in range. b1 is within half a least significant bit of Q6.18, b3 within 1.5 and b5 within 2.5, and the largest errors seen are 1.05 and 2.1.

Multiplier
~~~~~~~~~~

One pipelined complex multiplier of two 2x24-bit operands does all the arithmetic. Each part of the product is summed from 28 rows: the radix-4 Booth partial products of its two real products (12 rows each), their negation bits (two rows), a constant row that holds the sign correction and the rounding half 2^(n-1), and, for e(n), a row that holds -2^12 x. Each operand is the multiplicand of one real product and the recoded factor of the other, so that no operand register drives more than one set of rows. The stages are:

.. list-table::
   :header-rows: 1

   * - register
     - logic ahead of it
   * - operands and Booth digits
     - operand selection, Booth recoding
   * - four rows a part
     - partial products, five levels of 3:2 compression
   * - low half of the sum, two rows of the high half
     - two levels of 3:2 compression, add of bits 24 to 0
   * - rounded result, 36 bits a part
     - add of bits 49 to 25, shift by n, tie correction

rne needs no adder of its own: the half is added in the tree, and the least significant bit of the shifted sum is cleared when the bits shifted out are all zero. The operations are:

.. list-table::
   :header-rows: 1

   * - operation
     - a
     - b
     - n
     - result
   * - power
     - x or w
     - conj(x) or conj(w)
     - 9
     - p
   * - coupling
     - c
     - w
     - 9
     - u
   * - sum 1
     - c
     - w
     - 0
     - added to the sum
   * - cubic
     - p
     - x
     - 15
     - t3
   * - quintic
     - p
     - t3 or u
     - 22
     - t5 or v
   * - sum 3
     - p
     - u
     - 12
     - added to the sum
   * - sum 5
     - p
     - v
     - 11
     - added to the sum
   * - phi 1, 3, 5
     - b1, b3, b5
     - x, t3, t5
     - 18, 24, 23
     - snapshot word
   * - error
     - g
     - z
     - 12
     - snapshot word

The conjugate of b costs nothing, because negating a Booth digit only inverts its sign. The beam-factor sum is one 42-bit accumulator, kept as two 21-bit halves and a pending carry so that a term can be added every cycle. It starts each pass at 2^11, so that the final rne is a shift with the tie correction, and a zero term after the last one moves the pending carry into the high half.

Schedule
~~~~~~~~

The unit steps through a fixed table of reads and operations. An operation placed at step s has its operands registered at edge s + 2 and its result in its destination at edge s + 6, so an operation that uses the result is placed at step s + 5 or later. Three operand slots hold three memory words at a time, each with its own p, t3 and t5 (or p, u and v).

The beam-factor command makes three passes over the page, one for each factor, so that one accumulator serves all three. A pass reads the 64 elements in 22 groups of three (the last group holds element 63 and two elements of zero), taking 6, 14 and 19 cycles a group for b1, b3 and b5, and ends with a drain of 7 cycles. A snapshot takes 22 cycles: the reads of words n, n - 1 and n - 2, then 19 operations, and the command ends with the same drain.

.. list-table::
   :header-rows: 1

   * - command
     - ``beam_done`` or ``snap_done`` high after edge
   * - beam factors
     - S + 879
   * - snapshots
     - S + 22 count + 7

S is the edge that takes ``beam_start`` or ``snap_start``. ``busy`` is high after edge S and falls at the edge after the done pulse.

Commands and memories
~~~~~~~~~~~~~~~~~~~~~

``beam_start`` latches ``page``, and ``snap_start`` latches ``first_word``, ``stride``, ``count`` and g, so software can change them while the command runs. The first word must be at least 2, the stride at least 1, the count 1 to 25 and the last word at most 255. The sequencer checks these before it starts the command. The factors b1, b3 and b5 change only at the end of a beam-factor command. An abort returns the unit to idle at the next edge without a done pulse, keeps the factors, and leaves the snapshot memory with the words written so far.

The unit holds the path memory (``u_path_mem``) and the snapshot memory (``u_snapshot_mem``). While ``busy`` is high, the unit reads the path memory at word 64 page + e and writes the snapshot memory. While it is low, the bridge reaches the path memory through ``path_*``, and the bridge (``snapmem_*``) or the RLS engine (``snap_rd_*``) reaches the snapshot memory, the bridge first. Read data are the macro outputs and are valid after the edge that follows the read.

Clocking
~~~~~~~~

The unit's registers run on one gated clock, enabled while a command is running and in the cycle that starts one. Three further gates, each enabled only in the cycles that write its registers, serve the accumulator, the latched snapshot settings and the beam factors. Each gate's enable includes the compute reset.
