# Grado-DPD

Grado-DPD is the digital predistorter of one transmit chain of a radio-unit SoC. It linearizes the 64 power amplifiers of an analog subarray with a memory polynomial of orders 1, 3 and 5 over three taps, and adapts the polynomial by recursive least squares from one far-field probe. It is hardened as one flat ASAP7 block, `grado_dpd`, with ten SRAM macros, at 941 ps at the SS corner.

![grado_dpd after routing](runs/block-4.png)

The picture shows the routed block without its fill: the capture memory in the south-west corner, the column of six gain tables east of it, the path table on the south edge, and the snapshot and matrix memories on the north edge. It was made from run block-4, and the one made from run release-1 is the same file byte for byte.

## Release 1.0

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | ddf43f8 | release-1 | SIGNOFF PASS under `--release`, for `grado_dpd` and `grado_dpd_vt` |

Release 1.0 is the block of commit ddf43f8 as run release-1 built it: one call of `make signoff SIGNOFF_ARGS=--release` in a clean clone, from an empty build folder to GDS, the hold ECO, the leakage-recovery ECO, the hand-off views, the project's netlist checks and the whole sign-off run of each configuration under the release bars. The design stays buildable from that commit. Later commits change the records, the documents and the script that counts the DRC windows only.

Handed over, from `make views` (in `build/grado_dpd/views`, written from the leakage-recovery ECO's database): the GDS, the LEF abstract, the netlist, Liberty at SS and FF, the SPEF, the constraints of modes `func` and `shift`, the leakage report and the pin table. The integration notes (`doc/integration.rst`) give the outline, pins, supply straps, clock insertion delays, scan chains, power and the known limitations.

Closed: every check of the sign-off tool, for the closed block and for its ECO, with `signoff/pending` empty.

Open:

- The DRC deck of the sign-off run checked 56 of the die's 276 windows of 10 um, the sample that the sign-off tool draws. 23 further draws of the same deck (`--only drc --seed 2` to `24`) on the same layout found no judged marker and brought the windows checked to about 243. The other 33 were never drawn and not checked: 29 over the SRAM macros, which are black boxes in the GDS, and 4 at the south-east corner (run record release-1).
- Every figure that passes through the SRAMs rests on their typical-only views and is an estimate.
- Hold inside the block is +9.7 ps at FF in the handed-over database (+9.1 ps before the leakage-recovery ECO). Chip-level timing of paths that end inside the block may read a few ps less, and must be checked flat.
- The sign-off runs' notes name what their checks left short of a proof (release-1; full-2 gives the same notes):
  - RTL against netlist (`rtl`, `equiv`): 1 of 39,240 compare points (`u_rls.u_recip.b_digits[1]`) rests on 20,000 random cycles, not a proof; the designs are compared with `scan_en` at 0 only, and the nine `scan_out` outputs are not compared.
  - Mutants: 27 are set aside by the tool's rule without proof (each changes only a RAM's idle pins, unused reads or word order, or scan mode); survivors 5 and 25 (of all mutants) and 106 (of control) stand as misses; the bench is locked since release 1.0 and gained no test for them.
  - Crossings: mode `shift` is not searched; the check reads structure only, and leaves Gray coding, pulse widths and data stability to the bench. `rst_n` is timed by `set_max_delay` alone, with no port budget.
  - LVS: the kit has no LVS deck, so the GDS's metal and vias are traced to the cells' pins and no device is extracted; the SRAMs are black boxes taken as their LEF pins, in DRC too.
  - Power and IR drop: no glitch power (activity from a simulation without cell delays); SRAM power is what their views and the limits state, an estimate; IR drop is static with ideal supplies on the M9 pin shapes.
  - Timing: one set of RC rules serves the slow and the fast corner; paths through the SRAMs rest on typical-only views; neither Liberty nor the constraints limit fanout.
  - Coverage: 5 points in constant functions, or in code that constants switch off, are not counted.

## Release 1.1 in progress

Issue 13 asks for release 1.1: the frozen RTL with fewer hold buffers, a clock tree built to a plan with a clock-path slew limit, and lower clock and hold-buffer power. Release 1.1 has not been made, and the status below is still that of release 1.0. The flow on main has changed since release 1.0: the tree stage builds the tree to the plan of the implementation manual (Clock tree plan), splits tree nets to a slew aim of 55 ps at SS with leaf nets timed on their extracted resistance, leads the SRAM clocks ahead of their launching registers and stitches the scan chains again in tree order; the hold ECO stage mends tree nets over 58 ps on the extracted wires in a session of its own and then repairs slew, setup and hold. The clock-path limit of 63 ps at SS is in the constraints since commit e307dc7, and `runs/signoff.csv` comes from run full-5 (flow of commit eedde80).

| figure | release-1 | full-4 | full-5 | full-6 (finishing stage, no sign-off) | 1.1 target |
|---|---|---|---|---|---|
| hold buffers | 8,704 | 1,011 | 1,174 | 676 (stages' logs) | at most 4,352 |
| cells without taps and fill | 89,013 | 80,744 | 80,933 | | at most 85,000 |
| `clk` mean insertion delay at SS (closed block) | 432.9 ps | 343.7 ps | 346.2 ps | 339.0 ps (before the ECO) | at most 360 ps |
| `clk` spread at SS | 110 ps | 70.4 ps | 78.8 ps | 56.0 ps | at most 70 ps |
| worst clock-tree slew at SS, routed | not limited | 66.2 ps | 62.0 ps | 59.1 ps | within 63 ps |
| setup at SS / hold at FF, closed block | +15.6 / +9.1 ps | +20.0 / +8.9 ps (finishing stage) | +20.0 / +10.9 ps (sign-off) | +20.9 / +11.0 ps (finishing stage) | not worse |
| setup / hold after the leakage-recovery ECO | +17.0 / +9.7 ps | | +20.6 / +10.9 ps | | not worse than the closed block |
| workload power at TT: clock network, hold buffers, total (estimate) | 5.1, 0.45, 76.6 mW; 75.9 mW after the ECO | not run | 4.53, 0.15, 75.81 mW; 75.04 mW after the ECO | | each lower |
| TT leakage before and after the ECO (estimate) | 1,394.5, 1,348.5 uW | | 1,392.8, 1,345.9 uW | | lower |
| sign-off | PASS | not run: the clock report stopped it | PASS for both, with `--record` | not reached | PASS under `--release` |

full-5 (run record full-5) meets every target of issue 13 but the spread: 78.8 ps at SS, through the `u_regressor` gated branch, as on full-4. Run record full-6 traces that branch: the gate move predicted its arrival without the wire from the gate's feed buffer to the gate, and the split round after the SRAM feeds placed two copies among their far loads on the path to it. full-6 times each gate move on the estimate and keeps those copies beside their twins; its finished block read a spread of 56.0 ps and a worst tree slew of 59.1 ps at SS, with setup +20.9 ps and hold +11.0 ps in the finishing stage, after its hold ECO had stopped once at a pin without an access point (retried since commit a327549). The stop ended it before sign-off, so it has no sign-off reading. Its two changes are on main since commit ac5db62, so main's tree stage is no longer that of `runs/signoff.csv`. The spread target has had two misses (full-4, full-5), not the three that would let it stand as a listed miss, so no release run was made: the next step is a full run of main with `--record`, then the release run.

## Status

The figures below come from run release-1 (commit ddf43f8), the bench figures from its run `+test=workload`. The RTL is frozen (commit c9cf58d).

| target | specification | measured | run |
|---|---|---|---|
| size | about 50,000 placed cells and ten SRAMs; at most 100,000 cells | 89,013 placed cells without taps and fill, ten SRAMs (the specification's Size section gives the difference) | release-1 |
| die area | at most 26,950 um2 | 26,943.4 um2 (229.932 x 117.180 um, fixed) | release-1 |
| forward throughput | at least 1.0 sample per cycle | 1.0 | release-1 |
| forward latency | at most 10 cycles, fixed | 8 | release-1 |
| rank-one update | at most 256 cycles | 235 | release-1 |
| bench runs against the model | all pass | 12 of 12 | release-1 |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 19 of 20 | release-1 |
| coverage | 90% of lines and branches | 99.6% of lines, 98.8% of branches | release-1 |
| setup at SS, `clk` 941 ps, 28 ps uncertainty, 5% OCV | no violation | +15.6 ps func, +509.7 ps shift; +17.0 ps func after the ECO | release-1 |
| hold at FF, 8 ps uncertainty | no violation | +9.1 ps, +9.7 ps after the ECO | release-1 |
| port-register skew, clock-pin slew | 47 ps, 60 ps at TT | 42.3 ps at SS, 41.1 ps | release-1 |
| DRC and LVS | clean | 0 markers judged (39,277 in rules that stock blocks break) on the 56 windows of 276 that the run draws, LVS trace passes | release-1 |
| static IR drop | at most 3% per rail | 2.79% VDD, 2.60% VSS (estimate) | release-1 |
| power | reported | 76.6 mW, 75.9 mW after the ECO (estimate) | release-1 |
| starting utilization | 56% | 56.0% at the floorplan, 63.4% routed | release-1 |
| routing | signals on M1 to M7, power on M8 and M9 | M2 to M7, no marker after detailed routing and the hold ECO | release-1 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | RVT 74.0%, SLVT 0.5%, LVT 25.5% | release-1 |
| TT leakage | reported before and after | 1,394.5 and 1,348.5 uW, of which SRAMs 1,289 uW (estimate) | release-1 |

No item stands in `signoff/pending`. The cell count is 1.8 times the plan's estimate of about 50,000 placed cells and within the ceiling of 100,000 cells, as the specification's Size section explains.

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
