Grado-DPD reference model
=========================

The reference model is a Python description of ``grado_dpd`` as software and the sample ports see it. It is bit-exact wherever the specification fixes the arithmetic. The block model joins the unit models of the forward path, table builder, capture, regressor unit and RLS engine with the registers, memories and sequencer of the interface manual. A subarray model closes the loop from the predistorted samples to the probe, and a floating-point version of the same adaptation serves as the yardstick for the fixed-point results.

The model depends on numpy only. Its tests run under pytest:

.. code-block:: sh

   python3 -m pytest -s tests/model

Block model
-----------

``model.dpd.Dpd`` holds the state that a compute reset defines (bypass, page, active bank, build-valid, a, P-valid, beam factors, g and g-valid, the sequencer state and every register) and the contents of the ten memories. Bus accesses are modelled as whole transfers, each returning the response that ``ahb_hresp`` would give. Commands complete within the write that issues them, except arm, which leaves the sequencer in state 1 until ``run_pass`` is called.

.. list-table::
   :header-rows: 1

   * - call
     - effect
   * - ``read(address)``
     - one word read, returning the data and ``OKAY`` or ``ERROR``
   * - ``write(address, value)``
     - one word write, returning the response, and a write that ends with ``ERROR`` has no effect
   * - ``arm()``, ``initialise_p()``, ``beam_factors()``, ``abort()``
     - the commands of ``CMD``, as a write of the matching bit
   * - ``command(value, abort_after)``
     - a command, with a P initialisation or beam-factor command aborted part way
   * - ``forward(tx, trigger, writes, swap_edge)``
     - the forward path over a per-edge stream, returning ``pd_valid``, ``pd_i`` and ``pd_q`` per edge
   * - ``run_pass(tx, trigger, observe, writes, abort, hold_swap)``
     - an armed pass over per-edge streams, returning a ``PassResult``
   * - ``reset()``
     - a compute reset, which keeps the memory contents
   * - ``tables(bank)``, ``status()``, ``irq()``
     - the gain tables of a bank, ``STATUS`` and the ``irq`` output

A stream is a tuple of per-edge sequences (valid, I, Q). Output edge t of ``forward`` carries the sample taken at edge t - 8, so the first eight edges of a call drain the pipeline left by the previous call. The delay line and the pipeline persist between calls. ``writes`` holds (edge, address, value) entries, and a write lands before the sample of its edge. ``trigger`` is the ``cap_trigger`` level per edge, and a trigger is a rising edge of that level.

Edge 0 of ``run_pass`` is the first edge after the arm command. ``observe`` maps the pass's own predistorted stream to the observation stream, so a closed loop can be run in one call, or it is the observation stream itself. The pass captures edge by edge. A bypass change after the trigger, a capture time-out or an abort write during the capture ends it at its edge. Snapshots, updates, the coefficient update, the table build and the swap then follow after the last edge of the streams, so every write in the streams sees the pass as busy until the streams end. ``abort`` = (state, count) aborts a pass in a later state, after count snapshots, updates or table entries where that applies. An abort in state 4 is taken while P is being written, so it clears P-valid. As in the control unit, the coefficient update runs in state 4 and the swap in the last cycle of state 6, so states 5 and 7 are never shown, and an abort given for them lands in those cycles. With ``hold_swap`` the pass stays in state 6 with its swap pending until a later ``forward`` call names the first edge whose sample uses the new bank.

``PassResult`` holds the error code (``None`` while the pass waits for its swap), the predistorted and observation streams of the pass, the capture result, the responses to the writes, the snapshot words and the result of the RLS run (d, P and the shadow set).

Subarray model
--------------

``model.pa.Subarray`` is an 8 x 8 panel. Each element e has a beam weight w_e, which steers the beam off broadside with a taper from 0.95 at the centre to 0.80 at the corners, and a probe coupling c_e of magnitude 0.06, which undoes the steering with a random error of 5% in each part. A common rotation of the couplings sets arg b1. Both are quantised to Q1.15, as the path table holds them, and the array uses the quantised values.

Each element's amplifier is a memory polynomial of orders 1, 3 and 5 over three taps, driven by w_e y(n). The common coefficients are given below in units of the element drive, and each element departs from them by a complex Gaussian factor of 3% rms (``spread``).

.. list-table::
   :header-rows: 1

   * - order
     - tap 0
     - tap 1
     - tap 2
   * - 1
     - 1.0
     - 0.06 - 0.04j
     - -0.015 + 0.01j
   * - 3
     - -0.40 - 0.12j
     - 0.04 + 0.03j
     - -0.01j
   * - 5
     - 0.08 + 0.04j
     - -0.01
     - 0.005

The probe signal is z(n) = G_adc sum over e of c_e PA_e(w_e y(n)). Because each amplifier is a memory polynomial in w_e y, the array as a whole is one in y, with coefficients sum over e of c_e w_e abs(w_e)^(k-1) h_e(k, m), which reduce to b_k h(k, m) for a common amplifier. G_adc is chosen so that the linear gain abs(G b1) of the loop is 1 (``level``). Probe noise at -65 dB of the signal power is added before the signal is quantised to 16-bit I and Q.

``observation_stream`` observes a per-edge predistorted stream with a fixed analog delay in cycles after the east edge, so the loop delay L to program is 8 plus that delay. With a converter valid pattern, each observation waits for the next valid edge of that pattern, so the gaps of the two streams differ and the delay of a sample varies by one cycle. ``valid_pattern`` gives the valid pattern of a 983.04 MS/s stream on the 1062.5 MHz clock, one idle edge in about 13, and ``transmit_signal`` gives band-limited noise clipped to a peak magnitude.

The levels are set so that the transmit samples fill most of the range without saturating the observation:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - transmit rms and peak magnitude
     - 0.25 and 0.75 of full scale
   * - predistorted peak after five passes
     - 0.87 of full scale
   * - observation peak, before and after adaptation
     - 0.62 and 0.68 of full scale
   * - abs(b1), abs(b3), abs(b5)
     - 3.39, 2.67, 2.13
   * - largest phi(1, m) component
     - about 2.5, against the Q3.15 limit of 4

No regressor or error component saturated in the test runs.

Floating-point reference
------------------------

``model.float_ref`` repeats the adaptation in double precision: beam factors, regressors, the RLS update with the full Hermitian P, the coefficient update, the gain tables at the bin centres and the forward path with the same table index. ``FloatDpd`` keeps its own a, P and tables and adapts on given transmit and observation samples.

Software sequence
-----------------

The tests bring the block up as software would. The path table is written through the idle page, which the page bit then makes active, with bypass kept on. The beam-factor command is issued, b1 is read from ``BEAM``, and g = 1 / (G b1) is written to ``ERROR_GAIN`` in Q4.12. The loop delay, snapshots (first word 2, stride 10, count 25) and RLS settings (s = 6, mu = 0, P = 16 I) are then programmed. Every pass is preceded by a P initialisation. The first pass runs in bypass, so its correction is applied to the identity, and bypass is cleared once it has built a bank.

P must be initialised before every pass at s = 6. Carried from pass to pass, P grows by about 1/lambda^25 = 1.48 a pass in the directions that the fifth-order regressors hardly excite, and an entry overflows Q8.22 in the sixth pass, which ends with code 4.

Results
-------

The residual is the power of g z - x relative to that of x, over 4096 samples that no pass captured, measured before the first pass and after each pass. Each pass captures 256 pairs from its own 400 samples.

.. list-table::
   :header-rows: 1

   * - arg b1
     - before
     - pass 1 (bypass)
     - pass 2
     - pass 3
     - pass 4
     - pass 5
   * - 0 degrees
     - -21.8 dB
     - -30.3 dB
     - -35.2 dB
     - -37.6 dB
     - -38.4 dB
     - -39.5 dB
   * - 120 degrees
     - -21.8 dB
     - -30.3 dB
     - -35.2 dB
     - -37.5 dB
     - -38.4 dB
     - -39.3 dB
   * - -150 degrees
     - -21.8 dB
     - -30.3 dB
     - -35.2 dB
     - -37.5 dB
     - -38.3 dB
     - -39.4 dB

The floating-point reference, run through its own loop on the same samples, gives residuals within 0.12 dB of these at every pass (arg b1 of 0 and -150 degrees), and its coefficients differ from the fixed-point ones by at most 1.8e-3. On one and the same capture, the fixed-point d differs from the floating-point d by less than 1e-4, and P by less than 1e-4 of its largest entry.

Three passes in bypass on the same samples each leave a at identity - b_k d(k, m) of their own pass. With bypass cleared, each of the three coefficient sets gives -30.3 dB. Had each pass been applied to the stored set instead, the residual would have been -30.3, -23.0 and -17.3 dB.

For one coefficient with phi = 1 and a true d of j, the fixed-point engine moves towards j from the first update, and the distance to j after 1, 2, 5, 10 and 25 updates is -24.7, -30.6, -38.6, -44.9 and -53.9 dB, as in the floating-point update. Nine coefficients of a random complex system are recovered within 0.01.

An abort in the table build, an abort during the updates and a code-4 overflow each leave a and the active tables as they were, and the active tables stay equal to those built from a. An abort during the updates and the overflow also clear P-valid.

Capture alignment
-----------------

``model/capture.py`` marks the first transmit sample at or after the trigger whose preceding edge had no sample, and pairs the first observation taken at or after t0 + L with it. The sample before the marked one was taken at t0 - 2 or earlier, so its observation has arrived by t0 + L - 1 for a delay of L or L + 1, and every later word follows in order. A capture whose transmit stream has no gap after the trigger marks no sample and does not end while the streams last, and the sequencer model ends the pass with the time-out (code 2) where one is set.

Limits of the model
-------------------

- Bus timing is not modelled: wait states, the bridge crossing, ERROR responses during a compute reset, and the fabric reset.
- The reset dead time after ``rst_n`` is not modelled, and ``reset()`` acts at once.
- The states after the capture take no time, so the model gives no cycle at which the swap occurs, and ``UPDATE_CYCLES`` comes from the RLS unit model's fixed figure.
- Where the interface manual leaves the cycle open, the model takes the order of the control unit. When a slip, a bypass change and a time-out fall on one edge, the slip wins, then the bypass change. The time-out ends the capture at edge 1024 T of the pass.
- After an abort in the table build the idle bank holds the entries written so far, in tap order and then index order. The specification does not define this order.
