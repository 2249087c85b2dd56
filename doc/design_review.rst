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
     - The loop delay L is programmed in cycles. The first transmit sample at or after the trigger that follows a gap is paired with the first observation at or after L cycles later, and pairing then counts samples.
     - ``capture``, ``pairing``, model tests of capture pairing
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

Findings of the clock and hold work after release 1.0
-----------------------------------------------------

Release 1.0 closed with 8,704 hold buffers and a ``clk`` tree of 433 ps mean insertion delay at SS. The causes were measured on its databases (run diagnosis-1) before the tree and the chains were changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Chains stitched by location before the tree crossed gated branches at almost every hop. Two branches that part near the root lose about 20 ps at FF to the 5% derates of their unshared tree, so 4,001 scan inputs needed 6,256 buffers, although the nominal skew of most hops was under 10 ps.
     - moderate
     - The chains are stitched again in tree order after the tree, and each hop between leaves is accepted by its hold slack on the scan input at FF and SS with sign-off's derates and pessimism removal, with the 10 ps margin and no buffer.
     - diagnosis-1, cts-1, full-2, release-1.1 (676 hold buffers in the closed block, 51 of them on 48 scan inputs); the netlist scan shift simulation of every chain
   * - C2
     - The SRAM clock pins hung on the deepest ungated branch and were clocked 50 to 107 ps after their launching registers at FF, against a 50 ps macro hold. 193 SRAM input pins needed 135 buffers.
     - moderate
     - Each SRAM is fed from the ungated net that leads its launching registers by about 30 ps at FF (50 ps at SS), derived in the closure manual from the macro hold, the uncertainty, the margin and the shortest launch. Where the nets near the SRAM cannot give it, hold repair covers the rest.
     - cts-1, full-2, release-1.1 (no hold buffer chain ends at an SRAM input on the closed block, by ``hold_trace.tcl`` at FF)
   * - C3
     - A clock-path slew limit in the constraints is read by sign-off's electrical check in every mode and corner, and a failed item stays failed under the release bars, so it cannot stand as a listed miss.
     - serious
     - The limit (63 ps at SS, finding C6) is derived in the implementation manual, the tree is built to 55 ps at SS on estimates, and the limit is committed only after an extracted, routed tree meets it. The project's clock report measures every tree pin on the final layouts in both modes and corners, and must fail with the limit lowered to 20 ps. full-4's routed tree read 66.2 ps at one leaf, so the limit waited; full-5's finished block read 62.0 ps at SS and 58.4 ps at FF at its worst tree pin (57.8 and 54.9 ps with an earlier version of the hold ECO), both sign-off runs passed, and the limit is in the constraints since.
     - full-2, full-4, full-5, release-1.1 (59.1 ps at SS and 53.2 ps at FF at the worst tree pin, both sign-off runs passed under the release bars), ``make clock-report``
   * - C4
     - The insertion delay of release 1.0 was quoted as growing from 397 ps at the tree stage to 433 ps in the closed block. The two figures came from different netlists. On the release's own databases the tree is the same cell for cell and the mean moves by 0.1 ps, so a tree that meets its targets at the tree stage can be routed.
     - moderate
     - The tree stage is judged by its hold buffers, mean insertion delay, spread and worst tree slew at SS on estimated parasitics, and global routing by its overflow and slack, before detailed routing starts. The growth is measured again on the first routed database of the new flow.
     - diagnosis-1, cts-1, full-2 (335.1 ps mean and 51.2 ps spread at the tree stage, 334.4 ps and 53.1 ps routed and extracted), release-1.1 (340.7 ps and 60.1 ps at the tree stage, 339.0 ps and 56.0 ps on the handed-over database)
   * - C5
     - A leakage-recovery ECO on a different closed block could hide a loss of setup or hold behind a changed start.
     - moderate
     - The ECO is judged against its own start, the new closed block: no loss of setup WNS, TNS or hold, and the Vt mix within the specification's limits, as its timing and leakage sessions check.
     - full-2, release-1.1 (``eco/timing.rpt``, ``eco/leakage.rpt``: setup +20.9 to +22.9 ps, hold +9.8 to +10.8 ps, leakage 3.4% lower)
   * - C6
     - The first clock-path limit, 85 ps at SS, took the SS to TT ratio of a buffer's output transition (1.42) for every clock pin. The slowest register clock pins sit at the far end of a leaf wire, where that ratio is 1.06, so a tree that met 85 ps at SS (73.0 ps routed) had 40 register clock pins over the specification's 60 ps at TT (68.5 ps) in sign-off.
     - serious
     - The limit is 63 ps at SS, derived from the ratio at the wire end, and the tree is built to 55 ps. Every net over the aim is split in rounds, also after the SRAM feeds. On full-4 one leaf of 59.7 um span read 47 to 50 ps on the estimate and 60 to 66 ps extracted, so the aim did not hold for wide leaves (finding C8).
     - full-2, full-4
   * - C7
     - The routed block's extracted wires gave up to 1.8 times the placement estimate's slew on three nets with long data and scan wires, two of them driven by ``SDFHx1`` flops: 19 pins over the libraries' 320 ps at SS, where the repair of the earlier stages had seen them under its margin.
     - moderate
     - The hold ECO stage repairs slew and capacitance on the extracted wires before its setup and hold repairs, with the same 15% margin.
     - full-2, full-4
   * - C8
     - The global router keeps the clock layers for the nets between buffers only and routes leaf nets on M2 and M3, where they read 73 ohm/um extracted against the 32 ohm/um of the estimate. The far registers of a leaf read up to 23 ps more than the tree stage had estimated, and one net between buffers read 35 ps more after a detour.
     - serious
     - The split rounds time leaf nets at 80 ohm/um, the ninth decile measured on full-4 (implementation manual, Clock tree plan). The hold ECO mends on the extracted wires every tree net over 58 ps at SS, in a session of its own that is routed and extracted again before the repairs (closure manual, Hold ECO).
     - full-5 (leaf wire probe, hold ECO probe), release-1.1, ``make clock-report``
   * - C9
     - A tree net mended in the same session as the hold repair has no parasitics there, so the branch below it is timed early: on full-5 the repair reached +11.0 ps of hold at FF and sign-off read +6.8 ps.
     - serious
     - The clock step has its own session, and the repair reads the SPEF of the mended, rerouted tree.
     - full-5, release-1.1 (sign-off hold +9.8 ps at FF against +11.0 ps in the finishing stage)
   * - C10
     - The spread of full-4 and full-5 (70.4 and 78.8 ps) came from the ``u_regressor`` gated branch: the gate move predicted its arrival without the wire from the feed buffer to the gate, and the split round after the SRAM feeds placed copies among their loads on the balanced path.
     - moderate
     - Gate moves are timed on the estimate with the feed buffer in place, the deepest tree first. After the SRAM feeds, a copy of a net between buffers stays beside its twin.
     - full-6 (finishing stage), full-7, release-1.1 (56.0 ps spread at SS on the handed-over database)
