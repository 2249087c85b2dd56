Grado-DPD design review
=======================

The plan was reviewed against the requirements before design work began, by working concrete cases through it. A second reading of the plan added four cases on capture alignment and on the state that a pass relies on. Each finding below has the case that fails, its severity, the fix now in the specification, and the testbench run or flow run that covers it. The run names are those of the testbench (``+test=NAME``) and of the flow records in ``runs/``.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The update fitted the conjugate model. With one coefficient, phi = 1, P = 1 and a true d of j, the estimate went -0.5j, -j, -1.5j and diverged.
     - serious
     - u = P conj(phi), s = lambda + phi^T u, xi = e - phi^T d, d = d + k xi, P = (P - k u^H)/lambda.
     - model test of a known complex system; ``workload`` against the model
   * - R2
     - Capture paired samples by cycle. With independent gaps in the two streams about 45% of the pairs were off by one sample.
     - serious
     - A circular buffer of transmit samples, aligned once by the loop delay and then read once per observation.
     - ``capture``
   * - R3
     - Capture could start with stale transmit samples from an idle buffer.
     - serious
     - The buffer runs while armed, and pairing starts from the first transmit sample at or after the trigger, so no older entry is read.
     - ``capture``
   * - R4
     - One bank-select register steered the macro ports and the read-data mux, so the sample at the swap edge was read from the new bank's stale output.
     - serious
     - The read-data mux takes a copy of bank select delayed by one cycle.
     - ``swap``
   * - R5
     - The coefficient update ignored the beam factors. With b1 = 8 e^(j120 deg) the error grew every pass for any mu.
     - serious
     - a(k,m) = a(k,m) - 2^-mu b_k d(k,m), g = 1/(G b1), b1 readable.
     - model test of several passes with arg b1 at 0, 120 and -150 degrees
   * - R6
     - Gated units missed the synchronous reset while their clock gate was closed.
     - serious
     - Every clock gate's enable is ORed with its domain's reset.
     - ``reset_compute`` (pass after a reset with every unit idle); gate-level runs from random starts
   * - R7
     - The first AHB transfer after ``hresetn`` was dropped but answered OKAY.
     - serious
     - ``hresetn`` is released synchronously to ``hclk`` and used directly.
     - ``reset_fabric``
   * - R8
     - A reset of one side during a bridge transfer wrote zeros or returned an OKAY with zero data.
     - serious
     - Payload registers have no reset, the ``clk`` half is reset by ``hresetn`` only and answers ERROR while the compute domain is in reset.
     - ``reset_fabric``, ``reset_compute``
   * - R9
     - The error test missed a negative quadratic form, overflow and a non-positive diagonal; the first pass read random P; the lane truncated k u^H.
     - serious
     - Error codes 3, 4 and 5, the P-valid flag set by P initialisation, a 30x30 lane.
     - ``rls_errors``
   * - R10
     - The core was sized on the final cell area, so it started near 45% utilization.
     - serious
     - The core comes from the synthesised area at 56%, derived once from the frozen netlist and fixed in the flow settings.
     - floorplan check in CI; ``runs/``
   * - R11
     - A snapshot at capture word 0 or 1 read its taps from words 255 and 254.
     - minor
     - Snapshots start at word 2, and the arm command is refused otherwise.
     - ``ahb`` (refusal), ``workload`` (first word 2)
   * - R12
     - I = Q = -32768 gave p = 2^31, which wrapped a 31-bit index to 0.
     - minor
     - p is 32 bits and the index saturates at 63.
     - ``forward``
   * - R13
     - The path-table page was read long after the trigger, so a page flip in between mixed beams.
     - minor
     - The beam factors are computed by their own command before arming, and the pass does not read the path table.
     - ``abort`` (page flip after the beam command)
   * - R14
     - Stage 4 held reduction, final add and combine, about 900 of 941 ps before wire.
     - minor
     - The first 3:2 level moves into stage 3 and the final adds into stage 5.
     - placed timing at SS, ``runs/``
   * - R15
     - A 12-bit address spanned 4 KB, but the windows need about 6 KB.
     - minor
     - ``ahb_haddr[13:0]``.
     - ``ahb``
   * - R16
     - M6 and M8 both run horizontally, so the upper grid reached the lower one only by chance.
     - minor
     - M7 straps in the grid.
     - static IR-drop run
   * - R17
     - A pass waiting for a trigger could only be left by reset, which also turns predistortion off.
     - minor
     - An abort command and a capture time-out that keep bank select, bypass, a and the active bank.
     - ``abort``
   * - R18
     - The reset value of a was not stated.
     - minor
     - a resets to the identity.
     - ``workload`` (pass from reset)

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With tx_valid low in cycles 13, 26, 39 and so on, and observations 20 cycles after their samples, no single sample offset D pairs every trigger phase correctly.
     - serious
     - The loop delay L is programmed in cycles. The first transmit sample at or after the trigger is paired with the first observation at or after L cycles later, and pairing then counts samples.
     - ``capture``
   * - S2
     - b1 was computed inside the pass, after the snapshots had already used g, so a new beam used the old beam's error gain.
     - serious
     - A beam-factor command before arming. Arming is refused until g has been written after it.
     - ``abort`` (arming refusals), model test of a beam change
   * - S3
     - Repeated passes in bypass subtracted the same correction again each time.
     - serious
     - A capture in bypass applies the correction to the identity. A change of bypass during the capture ends the pass with code 8.
     - ``bypass``, model test of repeated passes in bypass
   * - S4
     - An abort during the table build left a updated while the active tables still held the old build.
     - serious
     - The update writes a shadow set, which becomes a in the cycle of the bank swap. An abort discards it.
     - ``abort``, model test of an abort during the build
