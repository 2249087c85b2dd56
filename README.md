# Grado-DPD

Grado-DPD is the digital predistorter of one transmit chain of a radio-unit SoC. It linearizes the 64 power amplifiers of an analog subarray with a memory polynomial of orders 1, 3 and 5 over three taps, and adapts the polynomial by recursive least squares from one far-field probe. It is hardened as one flat ASAP7 block, `grado_dpd`, with ten SRAM macros, at 941 ps at the SS corner.

![grado_dpd after routing](runs/block-4.png)

The picture shows the routed block without its fill (run block-4): the capture memory in the south-west corner, the column of six gain tables east of it, the path table on the south edge, and the snapshot and matrix memories on the north edge.

## Status

The closed block and its leakage-recovery ECO are **signed off**: one call of `make signoff` in a clean checkout of commit 3494bfe (run block-4, 132.5 minutes) built the block from an empty build folder to GDS and ended with SIGNOFF PASS in the whole `signoff` run of each configuration, `signoff/grado_dpd.toml` and `signoff/grado_dpd_vt.toml` (27 and 28 checks passed, the rest not applicable; the lock check, not applicable in the clone, passed in the working copy at the same commit). The same call at commit ea26b27, whose flow differs only in the hold ECO's printed buffer count, repeated every figure (run block-5, 138.5 minutes; the same DEF line for line). `signoff/pending` is empty. The RTL is frozen (commit c9cf58d). The figures below come from the files of commit ea26b27, in runs block-4 and block-5 unless named otherwise; later commits change the records and documents only. Every figure that passes through the SRAMs rests on their typical-only views and is an estimate.

Open: the DRC deck ran on 56 of the die's 276 windows, the sample that the sign-off tool draws, so the other windows were not checked.

| target | specification | measured | run |
|---|---|---|---|
| forward throughput | at least 1.0 sample per cycle | 1.0 | bench `+test=workload` |
| forward latency | at most 10 cycles, fixed | 8 | bench `+test=workload` |
| rank-one update | at most 256 cycles | 235 | bench `+test=workload` |
| bench runs against the model | all pass | 12 of 12 | bench |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 19 of 20 | block-4 and block-5, sign-off |
| coverage | 90% of lines and branches | 99.6% of lines, 98.8% of branches | block-4 and block-5, sign-off |
| setup at SS, `clk` 941 ps, 28 ps uncertainty, 5% OCV | no violation | +15.6 ps func, +509.7 ps shift; +17.0 ps func after the ECO | block-4 and block-5, sign-off |
| hold at FF, 8 ps uncertainty | no violation | +9.1 ps, +9.7 ps after the ECO | block-4 and block-5, sign-off |
| port-register skew, clock-pin slew | 47 ps, 60 ps at TT | 42.3 ps at SS, 41.1 ps | block-4 and block-5, sign-off |
| DRC and LVS | clean | 0 markers judged (39,277 in rules that stock blocks break), LVS trace passes | block-4 and block-5, sign-off |
| static IR drop | at most 3% per rail | 2.79% VDD, 2.60% VSS (estimate) | block-4 and block-5, sign-off |
| power | reported | 76.6 mW, 75.9 mW after the ECO (estimate) | block-4 and block-5, sign-off |
| starting utilization | 56% | 56% at the floorplan, 63.4% routed | block-4 and block-5 |
| routing | signals on M1 to M7, power on M8 and M9 | M2 to M7, no marker after detailed routing and the hold ECO | block-4 and block-5 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | RVT 74.0%, SLVT 0.5%, LVT 25.5% | block-4 and block-5 |
| TT leakage | reported before and after | 1,394.5 and 1,348.5 uW, of which SRAMs 1,289 uW (estimate) | block-4 and block-5 |
| cells | at most 100,000 | 89,013 routed, without taps and fill | block-4 and block-5 |

No item stands in `signoff/pending`. The cell area is 2.2 times the plan's estimate, as the specification's Size section explains.

## Building

The project needs these tools, all installed on the build machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys (with its slang front end), Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest.

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off tool's lock, design, bench, coverage and mutant checks, the model tests, the flow through scan stitching, the plan check and the early sign-off run |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement |
| `make signoff` | every stage to GDS (with the hold ECO on the routed database) and the hand-off views, the leakage-recovery ECO, the project's own netlist checks and block report, then the whole sign-off runs of the block and of the ECO, one after the other; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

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
