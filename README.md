# Grado-DPD

Grado-DPD is the digital predistorter of one transmit chain of a radio-unit SoC. It linearizes the 64 power amplifiers of an analog subarray with a memory polynomial of orders 1, 3 and 5 over three taps, and adapts the polynomial by recursive least squares from one far-field probe. It is hardened as one flat ASAP7 block, `grado_dpd`, with ten SRAM macros, at 941 ps at the SS corner.

![grado_dpd after routing](runs/release-1.2.png)

The picture shows the block of release 1.2 after routing, without its fill: the capture memory in the south-west corner, the column of six gain tables east of it, the path table on the south edge, and the snapshot and matrix memories on the north edge. It was made from the closed database of run release-1.2.

## Releases

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | ddf43f8 | release-1 | SIGNOFF PASS under `--release`, for `grado_dpd` and `grado_dpd_vt` |
| 1.1 | d893a89 | release-1.1 | SIGNOFF PASS under `--release`, for `grado_dpd` and `grado_dpd_vt` |
| 1.2 | b58824e | release-1.2 | SIGNOFF PASS under `--release`, for `grado_dpd` and `grado_dpd_vt` |

A release is the block of its commit as its run built it: one call of `make signoff SIGNOFF_ARGS=--release` in a clean clone, from an empty build folder to GDS, the hold ECO, the leakage-recovery ECO, the hand-off views, the project's netlist checks and the whole sign-off run of each configuration under the release bars. Each release stays buildable from its commit. The block handed over is that of release 1.2.

Releases 1.0 and 1.1 have a capture fault that release 1.2 mends. In them, where no transmit sample in the 16 edges from the trigger on follows a gap, the capture marks the sample of edge T + 15, and when the observation stream then arrives L + 1 edges late, every capture word holds the previous sample's observation while the pass ends well. In release 1.2 the capture unit marks only a transmit sample that follows a gap. A capture whose transmit stream has no gap after the trigger marks nothing and waits until the capture time-out or an abort ends its pass (specification, Capture).

| figure | release 1.0 (release-1) | release 1.1 (release-1.1) | release 1.2 (release-1.2) | target set for release 1.1 |
|---|---|---|---|---|
| hold buffers in the closed block | 8,704 | 676 | 1,179 | at most 4,352 |
| cells without taps and fill | 89,013 | 80,433 | 80,625 | at most 85,000 |
| `clk` mean insertion delay at SS, handed-over database | 432.9 ps | 339.0 ps | 341.7 ps | at most 360 ps |
| `clk` flop spread at SS | 110 ps | 56.0 ps | 51.2 ps | at most 70 ps |
| worst clock-tree slew, every tree pin, corner and mode | not limited | 59.1 ps at SS | 60.1 ps at SS | within 63 ps |
| setup at SS / hold at FF, closed block | +15.6 / +9.1 ps | +20.9 / +9.8 ps | +19.2 / +9.9 ps | not worse than release 1.0 |
| setup / hold after the leakage-recovery ECO | +17.0 / +9.7 ps | +22.9 / +10.8 ps | +20.5 / +10.9 ps | not worse than the closed block |
| workload power at TT: clock network, hold buffers, total (estimate) | 5.1, 0.45, 76.6 mW | 4.50, 0.146, 75.77 mW | 4.49, 0.150, 75.55 mW | each lower than release 1.0 |
| the same after the ECO (estimate) | total 75.9 mW | 4.50, 0.146, 75.00 mW | 4.49, 0.150, 74.79 mW | each lower than release 1.0 |
| TT leakage before and after the ECO (estimate) | 1,394.5, 1,348.5 uW | 1,392.5, 1,345.4 uW | 1,395.9, 1,348.6 uW | lower than release 1.0 |

Release 1.2 keeps the outline, pins, macro placement, power grid and modes of release 1.0 and the constraints of release 1.1. Its layout was built from its own RTL, so every placed figure differs from release 1.1's: setup after the ECO reads 2.4 ps less, and the block holds 503 more hold buffers. Run record release-1.2 gives the stages, the clock reports and the power by group.

## Block

The implementation manual (`doc/implementation.rst`) describes the constraints, floorplan, power grid, scan and placement, and the closure manual (`doc/closure.rst`) the clock tree, routing, hold ECO, finishing and the leakage-recovery ECO.

Handed over, from `make views` (in `build/grado_dpd/views`, written from the leakage-recovery ECO's database): the GDS, the LEF abstract, the netlist, Liberty at SS and FF, the SPEF, the constraints of modes `func` and `shift`, the leakage report and the pin table. The integration notes (`doc/integration.rst`) give the outline, pins, supply straps, clock insertion delays, scan chains, power and the known limitations.

Closed: every check of the sign-off tool, for the closed block and for its ECO, with `signoff/pending` empty.

Open:

- The DRC deck of the sign-off run checked 56 of the die's 276 windows of 10 um, the sample that the sign-off tool draws. Twelve further draws of the same deck on the handed-over GDS of release 1.2 (`--only drc --seed 2` to `13`) found no judged marker and brought the windows checked to 231 (run record release-1.2). The other 45 were not checked. The SRAM macros are black boxes in the GDS.
- Every figure that passes through the SRAMs rests on their typical-only views and is an estimate.
- TT leakage misses the target set for release 1.1 (lower than release 1.0). Release 1.2 reads 1,395.9 uW before the leakage-recovery ECO and 1,348.6 uW after it, 1.4 and 0.1 uW above release 1.0's 1,394.5 and 1,348.5 uW (estimates). The SRAMs' 1,289 uW is the same in every release, so the rise is in the logic of the rebuilt layout. Its cause was not traced. Every other target of that column holds.
- Hold inside the block is +10.9 ps at FF in the handed-over database (+9.9 ps before the leakage-recovery ECO). Chip-level timing of paths that end inside the block may read a few ps less, and must be checked flat.
- The clock-path slew limit of 63 ps holds with 2.9 ps to spare at SS.
- The SRAM clock leads at SS after the tree stage are 25 to 38 ps on eight SRAMs and 63 and 72 ps on the snapshot and matrix memories, against about 50 ps planned.
- No rule of the plan check checks the scan order after the tree. The netlist's shift simulation of every chain stands for it.
- The hold ECO's retry at a pin without an access point (DRT-1231) routes the whole block again, which costs about 30 minutes. Release 1.2's repair session met no such pin.
- The hold ECO's clock step chooses the loads of a copy by the tree stage's rule (`flow/scripts/clock_split.tcl`), but places the copy by a rule of its own (among a leaf's registers, else beside its twin, where the tree stage puts the copy of a net of two or three loads halfway to its load), and takes its aim of 58 ps as a literal of its own rather than from the limit in the constraints.
- The `pairing` run aborts the passes after their capture, so their snapshots and updates are checked only in its first pass, and no run aborts a capture that waits for a transmit gap (verification manual, Limits).
- The pairing run's time-out check repeats, in shape, the one of the run `rls_errors` (`tb/grado_dpd_tb.sv`, about 7 lines).
- The sign-off tool takes at most twelve bench runs, so `capture` and `pairing` run as one entry of `design.json`, each from its own power-on reset.
- The sign-off runs' notes name what their checks left short of a proof (run release-1.2):
  - RTL against netlist (`rtl`, `equiv`): 1 of 39,228 compare points (`u_rls.u_recip.b_digits[1]`) rests on 20,000 random cycles, not a proof; the designs are compared with `scan_en` at 0 only, and the nine `scan_out` outputs are not compared.
  - Mutants: 27 are set aside by the tool's rule without proof (each changes only a RAM's idle pins, unused reads or word order, or scan mode); survivors 5 and 25 (of all mutants) and 106 (of control) stand as misses, with no test for them in the bench.
  - Crossings: mode `shift` is not searched; the check reads structure only, and leaves Gray coding, pulse widths and data stability to the bench. `rst_n` is timed by `set_max_delay` alone, with no port budget.
  - LVS: the kit has no LVS deck, so the GDS's metal and vias are traced to the cells' pins and no device is extracted; the SRAMs are black boxes taken as their LEF pins, in DRC too.
  - Power and IR drop: no glitch power (activity from a simulation without cell delays); SRAM power is what their views and the limits state, an estimate; IR drop is static with ideal supplies on the M9 pin shapes.
  - Timing: one set of RC rules serves the slow and the fast corner; paths through the SRAMs rest on typical-only views; neither Liberty nor the constraints limit fanout.
  - Coverage: 5 points in constant functions, or in code that constants switch off, are not counted.

## Status

The figures below come from run release-1.2 (commit b58824e), the bench figures from its run `+test=workload`.

| target | specification | measured | run |
|---|---|---|---|
| size | about 50,000 placed cells and ten SRAMs; at most 100,000 cells | 80,625 placed cells without taps and fill, ten SRAMs (the specification's Size section gives the difference) | release-1.2 |
| die area | at most 26,950 um2 | 26,943.4 um2 (229.932 x 117.180 um, fixed) | release-1.2 |
| forward throughput | at least 1.0 sample per cycle | 1.0 | release-1.2 |
| forward latency | at most 10 cycles, fixed | 8 | release-1.2 |
| rank-one update | at most 256 cycles | 235 | release-1.2 |
| bench runs against the model | all pass | 12 of 12 (`capture` and `pairing` run as one) | release-1.2 |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 19 of 20 | release-1.2 |
| coverage | 90% of lines and branches | 99.6% of lines, 98.8% of branches | release-1.2 |
| setup at SS, `clk` 941 ps, 28 ps uncertainty, 5% OCV | no violation | +19.2 ps func, +539.2 ps shift; +20.5 ps func after the ECO | release-1.2 |
| hold at FF, 8 ps uncertainty | no violation | +9.9 ps, +10.9 ps after the ECO | release-1.2 |
| port-register skew, clock-pin slew | 47 ps, 60 ps at TT | 23.8 ps at SS (19.2 ps at FF), 45.9 ps | release-1.2 |
| clock-path slew (constraints) | 63 ps, every tree pin | 60.1 ps at SS, 52.4 ps at FF | release-1.2 |
| DRC and LVS | clean | 0 markers judged (40,109 in rules that stock blocks break) on the 56 windows of 276 that the run draws, LVS trace passes | release-1.2 |
| static IR drop | at most 3% per rail | 2.79% VDD, 2.60% VSS (estimate) | release-1.2 |
| power | reported | 75.6 mW, 74.8 mW after the ECO (estimate) | release-1.2 |
| starting utilization | 56% | 55.9% at the floorplan, 60.9% routed | release-1.2 |
| routing | signals on M1 to M7, power on M8 and M9 | M2 to M7, no marker after detailed routing and the hold ECO | release-1.2 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | RVT 73.1%, SLVT 0.7%, LVT 26.1% | release-1.2 |
| TT leakage | reported before and after | 1,395.9 and 1,348.6 uW, of which SRAMs 1,289 uW (estimate) | release-1.2 |

No item stands in `signoff/pending`. The cell count is 1.6 times the plan's estimate of about 50,000 placed cells and within the ceiling of 100,000 cells, as the specification's Size section explains.

## Building

The project needs these tools, all installed on the build machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys (with its slang front end), Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest.

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off tool's lock, design, bench, coverage and mutant checks, the model tests, the flow through scan stitching, the plan check (and the same check on a moved outline, which must fail) and the early sign-off run |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement |
| `make signoff` | every stage to GDS (with the hold ECO on the routed database) and the hand-off views, the leakage-recovery ECO, the project's own netlist checks and block report, then the whole sign-off runs of the block and of the ECO, one after the other; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars |

Build output goes to `build/`.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | function, arithmetic, pipeline, memories, size |
| `doc/interface.rst` | ports, resets, registers, commands and memory windows |
| `doc/implementation.rst` | constraints, floorplan, power grid, scan, Vt plan and the flow |
| `doc/closure.rst` | clock tree, routing, hold ECO, finishing, hand-off views and the leakage-recovery ECO |
| `doc/integration.rst` | what chip integration needs |
| `doc/verification.rst`, `doc/verification_netlist.rst` | the testbench runs and the netlist checks |
| `doc/model.rst` | the reference model |
| `doc/design_review.rst` | the review findings and what covers each |
| `runs/` | the run table and a record of each run that decided something |
