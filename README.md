# Grado-DPD

Grado-DPD is the digital predistorter of one transmit chain of a radio-unit SoC. It linearizes the 64 power amplifiers of an analog subarray with a memory polynomial of orders 1, 3 and 5 over three taps, and adapts the polynomial by recursive least squares from one far-field probe. It is hardened as one flat ASAP7 block, `grado_dpd`, with ten SRAM macros, at 941 ps at the SS corner.

![grado_dpd after routing](runs/full-11.png)

The picture shows the closed block of run full-11 without its fill: the capture memory in the south-west corner, the column of six gain tables east of it, the path table on the south edge, and the snapshot and matrix memories on the north edge. It was made from the database of run full-11. Floorplan, macros and pins are those of release 1.0, whose picture is `runs/block-4.png`. Release 1.1's picture is `runs/release-1.1.png`.

## Releases

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | ddf43f8 | release-1 | SIGNOFF PASS under `--release`, for `grado_dpd` and `grado_dpd_vt` |
| 1.1 | d893a89 | release-1.1 | SIGNOFF PASS under `--release`, for `grado_dpd` and `grado_dpd_vt` |

A release is the block of its commit as its run built it: one call of `make signoff SIGNOFF_ARGS=--release` in a clean clone, from an empty build folder to GDS, the hold ECO, the leakage-recovery ECO, the hand-off views, the project's netlist checks and the whole sign-off run of each configuration under the release bars. Each release stays buildable from its commit.

Release 1.1 keeps the RTL (frozen at commit c9cf58d), the locked testbench, the outline, pins, macro placement, power grid and modes of release 1.0, and recovers what the first closure spent on the clock tree and on hold buffers. The tree stage builds the `clk` tree to the plan of the implementation manual (Clock tree plan), splits tree nets to a slew aim of 55 ps at SS with leaf nets timed at their extracted resistance, leads the SRAM clocks ahead of their launching registers and stitches the scan chains again in tree order. The constraints limit the clock-path slew to 63 ps. The hold ECO mends tree nets over 58 ps on the extracted wires in a session of its own, then repairs slew, setup and hold. Later commits change the records and the documents only.

| figure | release 1.0 (release-1) | release 1.1 (release-1.1) | 1.1 target |
|---|---|---|---|
| hold buffers in the closed block | 8,704 | 676 | at most 4,352 |
| cells without taps and fill | 89,013 | 80,433 | at most 85,000 |
| `clk` mean insertion delay at SS, handed-over database | 432.9 ps | 339.0 ps | at most 360 ps |
| `clk` flop spread at SS | 110 ps | 56.0 ps | at most 70 ps |
| worst clock-tree slew, every tree pin, corner and mode | not limited | 59.1 ps at SS | within 63 ps |
| setup at SS / hold at FF, closed block | +15.6 / +9.1 ps | +20.9 / +9.8 ps | not worse |
| setup / hold after the leakage-recovery ECO | +17.0 / +9.7 ps | +22.9 / +10.8 ps | not worse than the closed block |
| workload power at TT: clock network, hold buffers, total (estimate) | 5.1, 0.45, 76.6 mW | 4.50, 0.146, 75.77 mW | each lower |
| the same after the ECO (estimate) | total 75.9 mW | 4.50, 0.146, 75.00 mW | each lower |
| TT leakage before and after the ECO (estimate) | 1,394.5, 1,348.5 uW | 1,392.5, 1,345.4 uW | lower |

Every target of issue 13 is met, and no item stands in `signoff/pending`. The clone of run release-1.1 was not placed beside the specification's locked limits, so its lock check read N/A where release-1's passed. A second call of the same command on the same commit, in a clean clone beside them, passed both sign-off runs with the lock check and built the same layout (run record release-1.1). Run record release-1.1 gives the stages, the clock reports of every mode and corner and the power by group.

Releases 1.0 and 1.1 have the capture fault of issue 21: where no transmit sample in the 16 edges from the trigger on follows a gap, the capture marks the sample of edge T + 15, and when the observation stream then arrives L + 1 edges late, every capture word holds the previous sample's observation while the pass ends well.

## Current block

The current block mends that fault and is signed off in run full-11, but it is not a release: no single call of `make signoff SIGNOFF_ARGS=--release` has built it from an empty build folder.

- RTL (commit d67b4d6): the capture unit marks only a transmit sample that follows a gap. A capture whose transmit stream has no gap after the trigger marks nothing and waits, and the capture time-out or an abort ends its pass (specification, Capture). The four-bit window counter is gone.
- Model and bench: the reference model takes the same rule. The bench gained the run `pairing` (full rate with every observation L + 1 late, with a gap after the trigger and with none, and bursts of 24 in 26 edges with half of each burst observed one edge later), which checks every capture word against the sample whose observation it must hold and fails on the old RTL. The sign-off command takes at most twelve runs, so `capture` and `pairing` run as one list. The workload's passes trigger on a one-sample gap, and its throughput counts the cycles with an input sample. The model tests check the same streams.
- Flow: the tree stage also splits a slow net of two or three loads, its farthest load to a copy halfway to it (commit ea679ed), because the released rule left a two-load net at 63.3 ps on this placement (run record full-8). The hold ECO keeps a free site on either side of each new cell of its repair while it is legalized (commit 70d42b7), because 298 hold buffers left 86 router markers without it (run record full-11).

| figure | release 1.1 (release-1.1) | current block (full-11) | 1.1 target |
|---|---|---|---|
| hold buffers in the closed block | 676 | 1,179 | at most 4,352 |
| cells without taps and fill | 80,433 | 80,625 | at most 85,000 |
| `clk` mean insertion delay at SS, handed-over database | 339.0 ps | 341.7 ps | at most 360 ps |
| `clk` flop spread at SS | 56.0 ps | 51.2 ps | at most 70 ps |
| worst clock-tree slew, every tree pin, corner and mode | 59.1 ps at SS | 60.1 ps at SS | within 63 ps |
| setup at SS / hold at FF, closed block | +20.9 / +9.8 ps | +19.2 / +9.9 ps | |
| setup / hold after the leakage-recovery ECO | +22.9 / +10.8 ps | +20.5 / +10.9 ps | |
| workload power at TT: clock network, hold buffers, total (estimate) | 4.50, 0.146, 75.77 mW | 4.49, 0.150, 75.55 mW | |
| the same after the ECO (estimate) | 4.50, 0.146, 75.00 mW | 4.49, 0.150, 74.79 mW | |
| TT leakage before and after the ECO (estimate) | 1,392.5, 1,345.4 uW | 1,395.9, 1,348.6 uW | |

The layout was built again from the new RTL, so every layout figure moved. Setup after the ECO is 2.4 ps below release 1.1's, the hold buffers rose by 503 and TT leakage by about 3 uW. The integration notes keep the figures of release 1.1; run record full-11 gives those of the current block.

Handed over, from `make views` (in `build/grado_dpd/views`, written from the leakage-recovery ECO's database): the GDS, the LEF abstract, the netlist, Liberty at SS and FF, the SPEF, the constraints of modes `func` and `shift`, the leakage report and the pin table. The integration notes (`doc/integration.rst`) give the outline, pins, supply straps, clock insertion delays, scan chains, power and the known limitations.

Closed: every check of the sign-off tool, for the closed block and for its ECO, with `signoff/pending` empty.

Open:

- The DRC deck of the sign-off run checked 56 of the die's 276 windows of 10 um, the sample that the sign-off tool draws. On the layout of release 1.1, eight further draws of the same deck (`--only drc --seed 2` to `9`) found no judged marker and brought the windows checked to about 219 (run record release-1.1). On the current block, four further draws (seeds 2 to 5) on the handed-over GDS of full-11 found no judged marker, and with the sign-off run's draw about 176 windows were checked (run record full-11). The other 100 were not. The SRAM macros are black boxes in the GDS.
- Every figure that passes through the SRAMs rests on their typical-only views and is an estimate.
- Hold inside the block is +10.9 ps at FF in the handed-over database of full-11 (+9.9 ps before the leakage-recovery ECO; release 1.1: +10.8 and +9.8 ps). Chip-level timing of paths that end inside the block may read a few ps less, and must be checked flat.
- The clock-path slew limit of 63 ps holds with 2.9 ps to spare at SS (full-11; 3.9 ps in release 1.1).
- The SRAM clock leads at SS on the tree stage of full-11 are 25 to 38 ps on eight SRAMs and 63 and 72 ps on the snapshot and matrix memories, against about 50 ps planned.
- No rule of the plan check checks the scan order after the tree. The netlist's shift simulation of every chain stands for it.
- The hold ECO's retry at a pin without an access point (DRT-1231) routes the whole block again. It ended clean on full-6, full-7 and release-1.1, and costs about 30 minutes. Full-11's repair session with the padding met no such pin.
- The hold ECO's clock step chooses the loads of a copy by the tree stage's rule (`flow/scripts/clock_split.tcl`), but places the copy by a rule of its own (among a leaf's registers, else beside its twin, where the tree stage puts the copy of a net of two or three loads halfway to its load), and takes its aim of 58 ps as a literal of its own rather than from the limit in the constraints.
- The sign-off runs' notes name what their checks left short of a proof (full-11; release-1.1 and release-1 give the same notes):
  - RTL against netlist (`rtl`, `equiv`): 1 of 39,228 compare points (`u_rls.u_recip.b_digits[1]`) rests on 20,000 random cycles, not a proof; the designs are compared with `scan_en` at 0 only, and the nine `scan_out` outputs are not compared.
  - Mutants: 27 are set aside by the tool's rule without proof (each changes only a RAM's idle pins, unused reads or word order, or scan mode); survivors 5 and 25 (of all mutants) and 106 (of control) stand as misses. The bench was released from the lock for issue 21 only, and gained no test for them.
- The `pairing` run aborts the passes after their capture, so their snapshots and updates are checked only in its first pass, and no run aborts a capture that waits for a transmit gap (verification manual, Limits).
  - Crossings: mode `shift` is not searched; the check reads structure only, and leaves Gray coding, pulse widths and data stability to the bench. `rst_n` is timed by `set_max_delay` alone, with no port budget.
  - LVS: the kit has no LVS deck, so the GDS's metal and vias are traced to the cells' pins and no device is extracted; the SRAMs are black boxes taken as their LEF pins, in DRC too.
  - Power and IR drop: no glitch power (activity from a simulation without cell delays); SRAM power is what their views and the limits state, an estimate; IR drop is static with ideal supplies on the M9 pin shapes.
  - Timing: one set of RC rules serves the slow and the fast corner; paths through the SRAMs rest on typical-only views; neither Liberty nor the constraints limit fanout.
  - Coverage: 5 points in constant functions, or in code that constants switch off, are not counted.

Release 1.0 had 23 further DRC draws on its own layout (run record release-1); they do not apply to the layout of release 1.1.

## Status

The figures below come from run full-11 (the design of commit d67b4d6 and the flow of commit 70d42b7, as run record full-11 describes), the bench figures from its run `+test=workload`. The RTL is that of commit d67b4d6.

| target | specification | measured | run |
|---|---|---|---|
| size | about 50,000 placed cells and ten SRAMs; at most 100,000 cells | 80,625 placed cells without taps and fill, ten SRAMs (the specification's Size section gives the difference) | full-11 |
| die area | at most 26,950 um2 | 26,943.4 um2 (229.932 x 117.180 um, fixed) | full-11 |
| forward throughput | at least 1.0 sample per cycle | 1.0 | full-11 |
| forward latency | at most 10 cycles, fixed | 8 | full-11 |
| rank-one update | at most 256 cycles | 235 | full-11 |
| bench runs against the model | all pass | 12 of 12 (`capture` and `pairing` run as one) | full-11 |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 19 of 20 | full-11 |
| coverage | 90% of lines and branches | 99.6% of lines, 98.8% of branches | full-11 |
| setup at SS, `clk` 941 ps, 28 ps uncertainty, 5% OCV | no violation | +19.2 ps func, +539.2 ps shift; +20.5 ps func after the ECO | full-11 |
| hold at FF, 8 ps uncertainty | no violation | +9.9 ps, +10.9 ps after the ECO | full-11 |
| port-register skew, clock-pin slew | 47 ps, 60 ps at TT | 23.8 ps at SS (19.2 ps at FF), 45.9 ps | full-11 |
| clock-path slew (constraints) | 63 ps, every tree pin | 60.1 ps at SS, 52.4 ps at FF | full-11 |
| DRC and LVS | clean | 0 markers judged (40,109 in rules that stock blocks break) on the 56 windows of 276 that the run draws, LVS trace passes | full-11 |
| static IR drop | at most 3% per rail | 2.79% VDD, 2.60% VSS (estimate) | full-11 |
| power | reported | 75.6 mW, 74.8 mW after the ECO (estimate) | full-11 |
| starting utilization | 56% | 55.9% at the floorplan, 60.9% routed | full-11 |
| routing | signals on M1 to M7, power on M8 and M9 | M2 to M7, no marker after detailed routing and the hold ECO | full-11 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | RVT 73.1%, SLVT 0.7%, LVT 26.1% | full-11 |
| TT leakage | reported before and after | 1,395.9 and 1,348.6 uW, of which SRAMs 1,289 uW (estimate) | full-11 |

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
