# Grado-DPD

Grado-DPD is the digital predistorter of one transmit chain of a radio-unit SoC. It linearizes the 64 power amplifiers of an analog subarray with a memory polynomial of orders 1, 3 and 5 over three taps, and adapts the polynomial by recursive least squares from one far-field probe. It is hardened as one flat ASAP7 block, `grado_dpd`, with ten SRAM macros, at 941 ps at the SS corner.

![grado_dpd after placement](runs/place-3.png)

The picture shows the placed block (run place-3): the capture memory in the south-west corner, the column of six gain tables east of it, the path table on the south edge, and the snapshot and matrix memories on the north edge.

## Status

The block is **not signed off**: only a SIGNOFF PASS of the whole `signoff` run counts, and no whole run on a routed layout exists yet. The RTL and its testbench are complete at full size, the flow reaches detailed placement with setup met, and the clock tree and global route are built on an earlier placement, whose synthesis predates the last edit of the RLS engine's sequencing (`rtl/dpd_rls_control.sv`) and the scan-enable change of place-3. Detailed routing, the GDS, the hand-off views, the static IR drop and the leakage-recovery ECO are open. The figures below come from commit 87ff666 (RTL as of a77e85b), in the runs named.

| target | specification | measured | run |
|---|---|---|---|
| forward throughput | at least 1.0 sample per cycle | 1.0 | bench `+test=workload` |
| forward latency | at most 10 cycles, fixed | 8 | bench `+test=workload` |
| rank-one update | at most 256 cycles | 235 | bench `+test=workload` |
| bench runs against the model | all pass | 12 of 12 | bench |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 19 of 20 | signoff mutants |
| coverage | 90% of lines and branches | passes | signoff coverage |
| setup at SS, `clk` 941 ps, 28 ps uncertainty, 5% OCV | no violation | +0.1 ps after detailed placement, ideal clocks | place-3 |
| setup at SS after the clock tree | no violation | -0.1 ps on one endpoint, estimated parasitics | post_grt |
| hold at FF, 8 ps uncertainty | no violation | +9.1 ps, estimated parasitics | post_grt |
| starting utilization | 56% | 56% at the floorplan, 60% after placement, 64% after global route | place-3, post_grt |
| routing | signals on M1 to M7 | M2 to M7, no overflow after global route | post_grt |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | recovery not run; after global route LVT 89.6%, RVT 9.6%, SLVT 0.9% | post_grt |
| static IR drop | at most 3% per rail | not measured | |
| cells | at most 100,000 | 88,961 after global route | post_grt |

The SRAM macros have a typical timing view only, so every timing figure that passes through them is an estimate. Each open sign-off item stands in `signoff/pending` with its reason. The cell area is 2.2 times the plan's estimate, as the specification's Size section explains.

## Building

The project needs these tools, all installed on the build machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys (with its slang front end), Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest.

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off tool's lock, design, bench, coverage and mutant checks, the model tests, the flow through scan stitching, the plan check and the early sign-off run |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement |
| `make signoff` | every stage to GDS and the hand-off views, then the whole sign-off run and the project's own netlist checks |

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
