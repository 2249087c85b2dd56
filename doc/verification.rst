Grado-DPD verification
======================

The top-level testbench ``grado_dpd_tb`` (``tb/grado_dpd_tb.sv``) drives ``grado_dpd`` at its ports only and checks it against the reference model in ``model/``. It was written from the specification and the interface manual. The bench cannot call Python, so ``model/gen_cases.py`` computes every stimulus and every expected result with the reference model and writes them to ``tests/cases/NAME.hex``, one file a run, which the bench loads with ``$readmemh``. The files are regenerated with ``python3 model/gen_cases.py`` and are committed.

Each run is selected by ``+test=NAME``. Runs given as a comma-separated list (``+test=capture,pairing``) follow each other in one simulation, each from its own power-on reset. The sign-off list runs ``capture`` and ``pairing`` together in this way, because the sign-off command takes at most twelve runs. The clock ``clk`` takes its period from ``+period_ns`` (0.941 ns in every sign-off run) and ``hclk`` runs at 2.5 ns, asynchronous to it. Every run starts with both resets asserted, ``rst_n`` for 12 cycles of ``clk`` and ``hresetn`` for 8 cycles of ``hclk``, and ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run after 200 us of simulated time, about twice the longest run.

Vectors
-------

Every stream is periodic, 390 cycles long in most runs. The generator writes one period of the transmit stream, the observation stream that the subarray model (``model/pa.py``) returns for each table set, and the predistorted output of every table set by phase. The loop is open: the bench drives the observation stream from the file while it checks ``pd`` against the file. An observation returns L cycles after its transmit sample, or a cycle later where the two streams have independent gaps.

A pass names the phase of its trigger. The bench arms the pass over AHB, reads ``STATUS`` until it shows armed, and then raises ``cap_trigger`` at the first cycle of that phase, so the model knows the trigger's edge whatever the bridge latency. For each pass the file holds the configuration, any matrix or error gain to write first, and the expected ``STATUS``, ``IRQ_STATUS``, ``SATURATED``, ``UPDATE_CYCLES``, ``BEAM``, ``COEF``, matrix words, capture words, snapshot words and idle-bank gain tables.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - interface
     - check
   * - ``pd_i``, ``pd_q``, ``pd_valid``
     - every ``clk`` cycle: valid exactly 8 cycles after each sample taken, data bit-exact, zero while ``pd_valid`` is low, the reset dead time of the interface manual
   * - bypass change, bank swap
     - every output sample from the old table set or the new one, with exactly one boundary, and the new one from 12 cycles after the change is seen
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - every ``hclk`` cycle: ready and OKAY outside a data phase of the slave, the two-cycle ERROR, an answer within 64 cycles
   * - ``ahb_hrdata``
     - every read that ends OKAY, against the register, window or model value
   * - ``STATUS``
     - on every read: busy set in every state but idle, no unused bit or state code, valid flags constant and error code 0 while a pass runs, states in order, and state 8 with beam-valid and g-valid clear right after every beam-factor command
   * - ``irq``
     - at rest after a pass or command, with the enabled bits, and low after the clear
   * - ``TRIGGER_IGNORED``
     - after every pass, against the bench's count of rising edges of ``cap_trigger`` outside the dead time that no pass accepted

The bench holds ``scan_en`` and ``scan_in`` low and does not read ``scan_out``. Between transfers it drives random values on the address-phase signals with IDLE or BUSY, and random data on ``tx_*`` and ``obs_*`` while their valid signals are low.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - stimulus and checks
   * - ``workload``
     - One sample per cycle, except that each pass is armed and triggered on a copy of the stream that lacks the sample two cycles after the trigger, so that the capture has a sample to mark. A pass of 25 snapshots from reset in bypass, bypass cleared, a second pass of 25 snapshots whose swap falls under the traffic. Prints ``FIGURE forward_samples_per_cycle`` (output samples per cycle, leaving out the idle input cycle of each pass), ``FIGURE forward_latency_cycles`` and ``FIGURE update_cycles`` (the longest value read from ``UPDATE_CYCLES``).
   * - ``ahb``
     - Reset values, read-write masks, every read-only register, every ERROR case of the manual (size, alignment, holes in the map, write to read-only, read of ``CMD``, refused commands, bypass cleared with no build, windows of a busy memory), every window at walking addresses, the low-then-high rule, the idle page of the path table, back-to-back transfers mixed with IDLE, BUSY and SEQ, transfers to another slave with wait states, the interrupt, a beam-factor command that saturates, one on a page whose quintic products p u are all ties that round down to even (the real part in half of the elements, the imaginary part in the other half), and every arm refusal of ``SNAPSHOT_CFG`` and s.
   * - ``reset_compute``
     - ``rst_n`` for its minimum of 8 cycles in mid-traffic, asserted at each of 18 ``clk`` cycles into a read or write transfer, with a read in the first ``hclk`` cycle after release; transfers inside a long reset; triggers on both sides of the dead time; reset values; a pass after a reset with every unit idle; a reset during an update and a pass after it.
   * - ``reset_fabric``
     - ``hresetn`` for its minimum of 6 cycles at each of 12 ``hclk`` cycles of a transfer, while a corrected pass runs, with a transfer in the first cycle after release; then during the high half of window writes while idle. The pass must complete as the model says and no other register or word may change.
   * - ``reset_both``
     - Both resets with a read in flight, compute reset first, fabric reset first, and both at once, each followed by reset values, and a pass at the end.
   * - ``capture``
     - ``tx_valid`` low every 13 cycles; observations exactly L cycles later, then with their own gaps 6 cycles later, then with L = 40 after 300 idle cycles. Every capture word is read back, and the snapshots of the first pass.
   * - ``pairing``
     - A sample in every cycle with every observation L + 1 cycles late (L = 25), first with a one-cycle transmit gap 3 cycles after the trigger, then with a two-cycle gap 20 cycles after it, then with no gap, which must end with code 2 at the time-out and leave the capture memory unchanged. Then bursts of 24 samples in 26 cycles, the first 12 of each burst observed L cycles later and the others L + 1 cycles later, triggered on the third sample of a burst at six places, with L = 0, 40 and 63. The generator builds each expected capture word from the streams alone, as the n-th sample from the first one after a gap with its own observation, and all 256 words of every pass are read back. The first pass runs to the end, and the other passes that capture are aborted in state 3.
   * - ``triggers``
     - Triggers while idle, a 4-cycle trigger raised in the first cycle of its phase after the arm command, triggers while capturing and during the updates, and one after the pass, each counted in ``TRIGGER_IGNORED``.
   * - ``swap``
     - Traffic at the service rate with independent observation gaps, three passes, bypass cleared, set and cleared again, and the idle gain tables read after each swap.
   * - ``rls_errors``
     - Arming without P-valid, codes 3, 4 and 5 from matrices written through the window, code 6 with a scaled error gain (which also saturates a component), code 1 from an observation gap and from a transmit gap, code 2 with and without a trigger, and a pass that completes afterwards. Coefficients, bank and output must not change on an error.
   * - ``abort``
     - Aborts during P initialisation and the beam-factor command, arming without P-valid, beam-valid or g-valid, a beam-factor command aborted while beam-valid is set (after which ``ERROR_GAIN`` must not set g-valid and the arm is refused), aborts in states 1, 2, 3, 4 and 6, a page flip right after a trigger, a pass after the abort in state 6, and an abort aimed right after the updates.
   * - ``bypass``
     - Passes in bypass, corrected, and in bypass again (correction applied to the identity), a bypass change during the capture (code 8), and a corrected pass after it.
   * - ``forward``
     - A stream with I = Q = -32768 and the other full-scale corners, rounding ties of both parities in each part, outputs that saturate both ways and samples in every bin, in bypass and corrected, with five bypass changes; then tables built from a negated error gain, whose gains saturate.

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - finding
     - covered by
   * - R1 conjugate model
     - every pass of every run, bit-exact against the model
   * - R2 pairing by cycle
     - ``capture``, ``swap``, ``pairing``
   * - R3 stale transmit samples
     - ``capture`` (after 300 idle cycles), ``triggers`` (trigger right after the arm)
   * - R4 bank mux one cycle early
     - ``workload`` (swap at one sample per cycle), ``swap``
   * - R5 beam factors in the update
     - every pass, with arg b1 between -150 and 150 degrees across the runs
   * - R6 gated units missed the reset
     - ``reset_compute`` (pass after a reset with every unit idle), ``reset_both``
   * - R7 first transfer after ``hresetn``
     - ``reset_fabric``, ``reset_both``
   * - R8 one-sided reset during a transfer
     - ``reset_fabric``, ``reset_compute``
   * - R9 RLS error cases and P-valid
     - ``rls_errors``; ``UPDATE_CYCLES`` against the model in every pass
   * - R10 core sizing
     - not a bench matter: the floorplan run and its check in CI
   * - R11 snapshot at word 0 or 1
     - ``ahb`` (arm refused), ``workload`` (first word 2)
   * - R12 index wrap at full scale
     - ``forward``
   * - R13 page flip after the trigger
     - ``abort``
   * - R14 stage 4 depth
     - not a bench matter: placed timing
   * - R15 address width
     - ``ahb``
   * - R16 M7 straps
     - not a bench matter: static IR drop
   * - R17 abort and time-out
     - ``abort``, ``rls_errors``
   * - R18 reset value of a
     - ``ahb`` and the reset runs (reset values), ``workload`` (pass from reset)
   * - S1 loop delay in cycles
     - ``capture``, ``swap``
   * - S2 beam command before arming
     - ``abort`` (arm refused until g is written)
   * - S3 repeated passes in bypass
     - ``bypass``
   * - S4 abort during the table build
     - ``abort``

Limits
------

States 5 and 7 each last one cycle, so an abort cannot be aimed at them over AHB. The ``abort`` run sends its last abort as soon as a read no longer shows state 4 and accepts either outcome, aborted with a unchanged or complete with the new tables, whichever the final ``STATUS`` reports. The saturation of ``TRIGGER_IGNORED`` at 65,535 is not reached. A capture that waits for a transmit gap is ended only by its time-out, never by an abort. The scan ports are not exercised. ``irq`` is compared only at rest, not in the cycles in which a status bit changes. A compute reset is always asserted and released at a falling edge of ``clk``, so the runs do not vary its phase within the cycle.

Three pieces of logic cannot change any port in any input sequence from reset, so no run can show a fault in them, and their mutants survive the sign-off mutant check.

.. list-table::
   :header-rows: 1

   * - logic
     - why no port shows it
   * - fabric reset of the ``clk`` half of the bridge (``u_reset.hresetn_held``, ``bridge_rst``)
     - While ``hresetn`` is low, ``req`` is low. Every state of the ``clk`` half returns to idle with ``ack`` low within six ``clk`` cycles of ``req`` falling, which is well inside the 15 ns of the shortest fabric reset, so the next request always finds the bridge idle. The reset only decides whether a write in flight lands, and the interface manual leaves that open.
   * - carry out of column 56 in the last level of the reciprocal's carry-save tree (``u_rls.u_recip.u_tree``)
     - Only the last product, R = rne(G F, 30), uses bits 57 and up. F differs from 2^29 by less than 2^15, so Booth digits 8 to 11 are zero, and columns 47 and up of the partial-product rows hold only the sign constants. Five levels of 3:2 carry a data bit up by at most five columns, so at column 56 the sum and carry rows formed from them always hold 1 and 0. The other products use bits 50 and below.
   * - clear of the reciprocal's step register on a compute reset, an abort or an RLS error (``u_rls.u_recip.step``)
     - Without the clear, the remaining steps run on, or wait for the engine's gated clock and run on at its next command, and end within 14 of its cycles. They load only the unit's own operand registers and its mantissa. The next reciprocal starts at cycle 99 of the first update of a new run and loads all of them again before R is used.

Failures on the current design stand in the sign-off open items.
