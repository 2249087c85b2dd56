# Grado-DPD

Grado-DPD is the digital predistorter of one transmit chain of a radio-unit SoC. It linearizes the 64 power amplifiers of an analog subarray with a memory polynomial of orders 1, 3 and 5 over three taps, and adapts the polynomial by recursive least squares from one far-field probe. It is hardened as one flat ASAP7 block, `grado_dpd`, with ten SRAM macros, at 941 ps at the SS corner.

![grado_dpd after routing](runs/block-1.png)

The picture shows the routed block without its fill (run block-1): the capture memory in the south-west corner, the column of six gain tables east of it, the path table on the south edge, and the snapshot and matrix memories on the north edge.

## Status

The block is **not signed off**: only a SIGNOFF PASS of the whole `signoff` run counts. The RTL is frozen (commit c9cf58d), and the whole flow runs from synthesis to GDS with no routing marker. The whole sign-off run of the closed block passes 27 checks and fails one, rtl, whose comparison of the final netlist with the RTL leaves 1,033 registers of the regressor's multiplier cone unmatched, although equivalence with the synthesized netlist is proved and the bench passes on the final netlist. The run of the leakage-recovery ECO fails the same check, and has no recorded figures yet. The figures below come from the files of commit 24fc175, in the runs named, and every figure that passes through the SRAMs rests on their typical-only views and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| forward throughput | at least 1.0 sample per cycle | 1.0 | bench `+test=workload` |
| forward latency | at most 10 cycles, fixed | 8 | bench `+test=workload` |
| rank-one update | at most 256 cycles | 235 | bench `+test=workload` |
| bench runs against the model | all pass | 12 of 12 | bench |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 19 of 20 | block-1, sign-off |
| coverage | 90% of lines and branches | 99.6% of lines, 98.8% of branches | block-1, sign-off |
| setup at SS, `clk` 941 ps, 28 ps uncertainty, 5% OCV | no violation | +15.2 ps func, +586 ps shift; +16.1 ps after the ECO | block-1, sign-off |
| hold at FF, 8 ps uncertainty | no violation | +3.1 ps; +4.6 ps after the ECO | block-1, sign-off |
| port-register skew, clock-pin slew | 47 ps, 60 ps at TT | 31.3 ps, 49.0 ps | block-1, sign-off |
| DRC and LVS | clean | 0 markers judged (40,533 in rules that stock blocks break), LVS trace passes | block-1, sign-off |
| static IR drop | at most 3% per rail | 2.79% (estimate) | block-1, sign-off |
| power | reported | 76.6 mW, 76.1 mW after the ECO (estimate) | block-1, sign-off |
| starting utilization | 56% | 56% at the floorplan, 63.4% routed | block-1 |
| routing | signals on M1 to M7, power on M8 and M9 | M2 to M7, no marker after detailed routing | block-1 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | RVT 53.3%, SLVT 0.8%, LVT 45.9% | block-1 |
| TT leakage | reported before and after | 1,398.7 and 1,368.8 uW, of which SRAMs 1,289 uW (estimate) | block-1 |
| cells | at most 100,000 | 88,639 routed, without taps and fill | block-1 |

Each open item stands in `signoff/pending` with its figure and reason. The cell area is 2.2 times the plan's estimate, as the specification's Size section explains.

## Building

The project needs these tools, all installed on the build machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys (with its slang front end), Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest.

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off tool's lock, design, bench, coverage and mutant checks, the model tests, the flow through scan stitching, the plan check and the early sign-off run |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement |
| `make signoff` | every stage to GDS and the hand-off views, the leakage-recovery ECO, then the whole sign-off runs of the block and of the ECO and the project's own netlist checks and block report |

Build output goes to `build/`.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | function, arithmetic, pipeline, memories, size |
| `doc/interface.rst` | ports, resets, registers, commands and memory windows |
| `doc/implementation.rst` | constraints, floorplan, power grid, scan, Vt plan and the flow |
| `doc/closure.rst` | clock tree, routing and finishing |
| `doc/integration.rst` | what chip integration needs |
| `doc/verification.rst`, `doc/verification_netlist.rst` | the testbench runs and the netlist checks |
| `doc/model.rst` | the reference model |
| `doc/design_review.rst` | the review findings and what covers each |
| `runs/` | the run table and a record of each run that decided something |
