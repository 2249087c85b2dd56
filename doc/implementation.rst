Grado-DPD implementation
========================

``grado_dpd`` is hardened as one flat ASAP7 block. Synthesis is the stock ORFS Yosys flow at the slow corner, and every later stage is an OpenROAD Tcl script of the project in ``flow/scripts``. Each stage reads the database of the one before it and writes its own, and ``make`` reruns a stage when the hash of its inputs changes.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - database
     - work
   * - synthesis
     - ``flow/config.mk`` (ORFS)
     - ``1_synth.v``
     - SystemVerilog through the slang front end, flattened, mapped at SS with LVT cells
   * - floorplan
     - ``floorplan.tcl``
     - ``2_1_floorplan.odb``
     - outline, macros, pins, taps, keep-outs, fabric domain to RVT
   * - scan replacement
     - ``scan_replace.tcl``
     - ``2_2_scan.odb``
     - every DFFHQN flop rebuilt as the SDFH flop of the same drive and Vt
   * - power grid
     - ``pdn.tcl``
     - ``2_3_pdn.odb``
     - rails and straps from M1 to M9, supply checks
   * - global placement
     - ``global_place.tcl``
     - ``3_1_global.odb``
     - timing-driven and routability-driven placement
   * - scan stitching
     - ``scan_stitch.tcl``
     - ``3_2_stitch.odb``
     - SE on ``scan_en``, nine chains ordered by location, endpoint check
   * - detailed placement
     - ``detail_place.tcl``
     - ``3_3_place.odb``
     - port buffers, electrical and setup repair, legalization

Build output is written under ``build/flow``. The stages use 8 threads, so that a run repeats exactly. ``make place`` runs everything up to detailed placement, and ``make ci`` runs the landing checks (see Continuous integration).

Synthesis
---------

Synthesis is the stock ORFS Yosys script, with the SystemVerilog read by the slang front end and the design flattened. It maps at the SS corner with LVT cells only, with ABC mapping the adders (the stock adder map of full and half adders was too slow at 941 ps) and without the generic ABC pass (``SYNTH_ARGS = -noabc``). The cells that no later stage may use are given on make's command line, since the platform overwrites its own list: DFFHQx4 (no scan twin), the scan flops and clock gates (added or instantiated by the project), and the RVT and SLVT cells, which the later stages bring in.

Two settings keep the registers of the netlist those of the RTL, so that sign-off's comparison of the final netlist with the RTL (check ``rtl``) can pair them:

- ``-nordff``: Yosys would otherwise merge the registers ahead of four constant tables that it turns into ROMs (the forgetting factor's table and the reciprocal seed's among them) into the ROMs' read ports, and map them as registers behind the tables. The comparison then finds no partner for those registers, and the registers and macro inputs in their cone fail (run record block-2).
- ``flow/scripts/synth_keep.tcl``, sourced as ``SYNTH_CANONICALIZE_TCL`` on the elaborated design, marks 21 registers ``keep`` (38 flip-flop cells of the elaborated design, one for each array element), so that synthesis neither merges them into registers that take the same next state nor drops their constant bits. In the regressor multiplier, for example, the odd bits of two operand registers equal the sign bits of the Booth digits registered beside them. With ``-nordff`` alone the comparison still fails in the cones of these arrays (run record block-2), and with the hook it passes (run record block-3). The hook stops synthesis if a name matches no flip-flop. On block-3 it added 34 flops and 353 cells to the synthesized netlist.

Constraints
-----------

The constraints are in ps and fF, one file for each mode, with the part that both modes share in ``flow/constraints/common.sdc``.

.. list-table::
   :header-rows: 1

   * - item
     - ``func``
     - ``shift``
   * - ``clk`` period
     - 941 ps
     - 10 ns
   * - ``hclk`` period
     - 2.5 ns
     - 10 ns
   * - ``scan_en``
     - case analysis 0
     - case analysis 1
   * - uncertainty
     - 28 ps setup, 8 ps hold
     - 28 ps setup, 8 ps hold
   * - derates
     - 5% early and late on cells and nets, 10% on the macros
     - as ``func``
   * - outside driver and load
     - ``BUFx2_ASAP7_75t_R`` on every input, 5 fF on every output
     - as ``func``

Port delays count from the mean clock arrival at the registers (``at_mean_arrival``), and every port has a minimum delay of 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` maximum
     - ``shift`` maximum
   * - ``tx_*``, ``cap_trigger``
     - ``clk``
     - input 424 ps
     - 4 ns
   * - ``obs_*``
     - ``clk``
     - input 376 ps
     - 4 ns
   * - ``pd_*``
     - ``clk``
     - output 470 ps
     - 4 ns
   * - ``ahb_*``, ``hresetn``, ``irq``
     - ``hclk``
     - 1.0 ns each way
     - 4 ns
   * - ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 40% of the period
     - 4 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``hclk``
     - 40% of the period
     - 4 ns

There are two kinds of exception, each with its reason beside it. Paths between ``clk`` and ``hclk`` are bounded by ``set_max_delay -ignore_clock_latency`` to one compute period (941 ps) and have no hold check. Only the bridge's held payload, its request and acknowledge, ``irq`` and the registered ``hresetn`` cross, and each arrives at a synchroniser or at a register that a synchronised handshake enables. ``rst_n`` is bounded the same way from its pin to the first stage of its synchroniser. In mode ``shift`` the tester holds ``rst_n`` high, so the shift constraints set it to 1 by case analysis, and the one-period bound, which would otherwise count from a 4 ns input budget, applies in ``func`` alone.

The flow reads ``func.sdc`` and then removes the case analysis on ``scan_en``, so that the scan inputs are timed at the functional period and get their hold repair with the rest. It also cuts the paths that start at ``scan_en``, because sign-off holds the port constant in both modes and never times its edges. Left timed, its 12,583 loads were buffered into a chain that hid every functional path (see the run record place-1).

Outline and utilization
-----------------------

The outline is fixed. It was derived once from the synthesis of the frozen RTL (runs block-3 to block-5), before scan, at 56% utilization including the macros, as a 2:1 rectangle with the long side west to east. The die and core below are set as numbers in the flow settings (``core_width``, ``core_height`` and ``core_margin``), so a later netlist change moves neither the outline nor the macros and pins that are placed against it. The floorplan stage prints the starting utilization of each netlist in that core.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after synthesis, by their LEF outlines
     - 11,605.1 um2
   * - macros (six 64x28, two 128x64, two 256x64)
     - 2,653.5 um2
   * - core area, (11,605.1 + 2,653.5) / 0.56
     - 25,462 um2
   * - core height, sqrt(25,462 / 2) rounded to whole rows of 0.27 um
     - 112.86 um (418 rows)
   * - core width, area over height rounded to whole sites of 0.054 um
     - 225.612 um (4,178 sites)
   * - core margin on every side
     - 2.16 um
   * - core, from the die's origin
     - (2.160, 2.160) to (227.772, 115.020) um
   * - die
     - 229.932 x 117.180 um, 26,943.4 um2

The 2.16 um margin is a common multiple of the row height and of the 48 nm M4 track pitch, so the core origin keeps the macros' pins on track. Scan replacement adds 0.073 um2 to each of the 12,496 flops, about 910 um2, and the floorplan adds 2,817 taps and endcaps, so detailed placement ends at 60%. The clock tree, hold buffers and repair are budgeted to bring it to about 70%.

The synthesised area is 2.2 times the plan's estimate of 5,200 um2, and the core is 1.8 times the plan's 14,000 um2. The die area is a goal of the specification, at most 26,950 um2. The fixed numbers give the same floorplan as the area-derived core of runs block-3 to block-5 (the floorplan and the stitched placement were compared as DEF with those of run block-5 and were equal).

Macro placement
---------------

The macros are found by master name and instance name, and each is placed at a position that the script derives from the core and from the macros already placed. Every macro pin is on the west edge of the macro in M4, so a macro turned MY faces east. Only R0 and MY are used, because the macros' horizontal M4 supply pins must cross the vertical M5 straps. Each origin is rounded down to the 48 nm M4 track grid.

.. list-table::
   :header-rows: 1

   * - macro
     - place
     - orientation
     - reason
   * - ``u_capture_mem`` (256x64)
     - south-west corner, flush with the west and south core edges
     - MY
     - beside the transmit and observation pins, pins toward the capture logic
   * - ``u_gain_t{0,1,2}_b{0,1}`` (64x28)
     - one abutting column, 20 um east of the capture memory, centred on the core's middle, tap 0 at the top
     - MY
     - the forward path's band through the middle of the die, pins toward the multipliers east of it
   * - ``u_path_mem`` (128x64)
     - south edge, centred in x
     - R0
     - under the regressor unit, pins toward the capture memory that it also reads
   * - ``u_matrix_mem`` (128x64)
     - north-east corner, flush with the north and east core edges
     - R0
     - pins west toward the RLS engine
   * - ``u_snapshot_mem`` (256x64)
     - north edge, 33 um west of the matrix memory
     - MY
     - pins east toward the RLS engine, which sits between the two

The six gain tables abut in a column 36 um tall, so it needs no channel. The 20 um channel west of it holds the capture unit's own logic and the first forward stages, and the 33 um channel between the snapshot and matrix memories holds the RLS lane. Both are wider than 14 um, so their rows get taps. Rows are cut 2 um around every macro. Wherever a macro leaves a gap of less than 14 um to another macro or to the core edge, the script puts a hard placement blockage over the gap, because such short rows would have cells beyond the 30 um tap reach. With the present outline these are the slivers of under 0.05 um left by rounding the flush macros to the track grid.

Pin placement
-------------

Pins are placed by script on the die edge, in bit order, 0.432 um apart (nine tracks), on M4 on the west and east edges and on M5 on the north and south edges.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - position
   * - west
     - ``tx_i[15:0]``, ``clk``, ``rst_n``, ``tx_valid``, ``tx_q[15:0]``
     - centred on the free edge north of the capture memory
   * - east
     - ``pd_i[15:0]``, ``pd_valid``, ``pd_q[15:0]``
     - centred on the free edge south of the matrix memory
   * - south
     - ``obs_i[15:0]``, ``obs_valid``, ``obs_q[15:0]``
     - centred on the channel east of the capture memory, which faces the memory's pins
   * - north
     - ``cap_trigger``, ``hclk``, ``hresetn``, AHB-Lite inputs, AHB-Lite outputs, ``irq``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - from the same channel eastward, over the table builder and the control unit

A port that the pin plan does not name stops the floorplan.

Power grid
----------

The grid is one mesh from the M1 and M2 rails to M9, whose straps are the block's supply pins. M6 and M8 both run horizontally, so M7 straps join them.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - joined to
   * - M1, M2
     - rails
     - 0.018
     - 0.54 (one row pair)
     - each other, and M2 to M5
   * - M5
     - vertical
     - 0.12
     - 5.4
     - M6, and the macros' M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - M7, cut pitch 0.078 um
   * - M7
     - vertical
     - 0.544
     - 10.8
     - M8
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - M9, cut pitch 0.114 um
   * - M9
     - vertical
     - 1.6
     - 10.8
     - block pins

The M5 and M6 pitch is the platform's. The via arrays from M6 to M7 and from M8 to M9 take the cut pitches above, which the kit's notes give because pdngen's default arrays break the V6 spacing rule and the M9 via spacing in the streamed layout. The M7 straps take 10% of the M7 tracks, which the signals share. Static IR drop is analysed only on the routed layout, against the limit of 3% on each rail. After the grid is built the stage connects every supply pin by ``global_connect``, stops if any pin of any instance is on no supply net, and runs ``check_power_grid`` on VDD and VSS.

Clock, scan and Vt
------------------

Both clocks enter as ideal clocks until the tree is built. ``clk`` comes in mid-west beside the transmit pins, and ``hclk`` on the north edge beside the AHB-Lite pins. The clock gates are the RTL's ``ICGx1_ASAP7_75t_R`` instances, whose SE pin is on ``scan_en``.

Scan replacement runs after the floorplan, because the core is sized on the netlist before scan. Each DFFHQN flop is deleted and rebuilt under its own name as the SDFH flop of the same drive and Vt, with its CLK, D and QN nets. SE and SI stay open until stitching, so that the electrical repair inside timing-driven global placement does not rebuild the 12,500-load ``scan_en`` net at every pass. The flow's ``scan_replace`` is not used, because it crashes on ASAP7. Both cells invert from D to QN in the same way, so the function is unchanged. After global placement every SE pin is put on ``scan_en`` and nine chains are stitched by location:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - order
   * - 0 to 7
     - ``clk``
     - eight strips of equal flop count from west to east, each walked from north to south in rows of 5.4 um, alternating direction
   * - 8
     - ``hclk``
     - the fabric domain's flops, walked the same way

With 12,496 flops the compute chains hold 1,550 or 1,551 flops and the fabric chain 91, so a full load takes 15.5 us at the 100 MHz shift clock. No chain mixes clocks. The first stage of every synchroniser is stitched directly ahead of its own second stage, so no chain ends on a first stage, and the only scan input that a first stage drives is that of its own second stage. ``scan_out`` is tied low in the RTL, and the stitching moves each port onto the last QN of its chain and removes the tie.

This order by location serves placement only. Once the clock tree stands, the tree stage stitches every chain again in the order of the tree (``flow/scripts/scan_order.tcl``), so that neighbours in a chain share a leaf wherever they can. A chain that follows location crosses from one gated branch to another at almost every row, and two branches that part near the root differ at FF by the 5% early and late derates of their unshared tree, about 20 ps, which is more than the clock-to-output of a flop leaves over its hold time, the 8 ps of uncertainty and the 10 ps of repair margin. Two flops on one leaf have about 17 ps of hold slack on SI at FF with no buffer.

The tree order is depth-first from each clock port through buffers and clock gates. Within a leaf the flops follow the nearest neighbour from the one nearest the end of the previous leaf. Sibling leaves are ordered so that a hop between leaves goes from a later clock to an earlier one where the estimate allows. The order of ``clk`` is cut into eight chains of nearly equal length, and the fabric chain is ordered the same way. Every hop between two leaves is then accepted by its hold slack on the scan input at FF and at SS, as the timer gives it with the derates and pessimism removal of sign-off, and must reach the 10 ps margin without a buffer. Where a hop falls short, up to three other choices of the last flop of one leaf and the first of the next are tried and the best is kept. Synchroniser pairs stay together, the ports and their buffers stay, and the script stops if a scan flop is on no chain or on two, or if a chain does not run from its ``scan_in`` to its ``scan_out``. Shift runs at 10 ns, so the longer scan wires of the tree order cost no setup that matters.

The first and last flop of each chain are port registers, so sign-off holds their clock arrival within 5% of the period of the mean arrival of all port registers. The west strips begin in the RLS lane, whose gated clock arrives about 80 ps before the sample registers, so every compute chain but one began there. Once the clock tree is built, an end flop more than 15 ps from the mean arrival of the sample-interface registers is therefore replaced by the nearest flop of the same chain that lies within 10 ps of it (``flow/scripts/scan_ends.tcl``). The replacement leaves its place to a direct link between its two neighbours, and only scan inputs are reconnected. Synchroniser stages are never moved.

Clock tree plan
~~~~~~~~~~~~~~~

The ``clk`` tree has 12,405 register clock pins, 71 clock gates and ten SRAM clock pins on a die of 229.9 by 117.2 um, and ``clk`` enters mid-west. Only 2,933 registers are ungated. The others sit behind the clock gates of the units:

.. list-table::
   :header-rows: 1

   * - gated clock
     - registers
   * - ``u_rls.engine_clk``
     - 4,491
   * - ``u_regressor.gated_clk``
     - 1,682
   * - ``u_table_builder.gated_clk``
     - 543
   * - ``u_rls.commit_clk``
     - 433
   * - ``u_regressor.beam_clk``, ``sum_clk``, ``settings_clk``
     - 144, 86, 45
   * - 64 entries of the capture buffer
     - 32 each

The insertion delay is set by the deepest branch, because every other branch is delayed to match it. The tree builder hangs the clock gates on a tree of their own and balances the ungated registers against it with chains of delay buffers. In release 1.0 that put the engine gate three levels down the gate tree, under five levels of its own, and nine delay buffers (141 ps at SS) in front of the ungated registers, for 433 ps of mean insertion delay and 110 ps of spread at SS (run diagnosis-1).

The plan starts from the engine tree, the largest. Its 4,491 registers span about 160 by 40 um. In leaves of up to 40 registers within 50 um it needs about 115 leaf buffers, and the builder halves its area until no branch drives more than 15 of them, which takes three levels above the leaves. With the buffers of this kit at SS (about 19 ps for the port buffer, 25 ps for each of the two long-wire buffers to the root, 25 to 30 ps for a tree level and 30 ps for ``ICGx1``), the engine branch with its gate on the root net comes to about 75 ps to the root, 25 ps for a buffer in front of the gate, 30 ps for the gate and five stages of about 30 ps below it, or about 280 ps, and to about 320 to 335 ps with the 5% late derate and the leaf wires. Every other branch can be brought down to that reference, because each is shallower and is delayed today only by delay buffers and by the depth of the gate tree. The mean insertion delay at SS is therefore planned at about 340 ps, against the target of 360 ps, and the spread at about 60 ps: about 40 ps of skew within a branch between its nearest and farthest leaves, and 10 ps either way of balancing tolerance between branches.

The tree is built to that plan in the tree stage:

.. list-table::
   :header-rows: 1

   * - item
     - choice
   * - leaves
     - up to 40 registers within 50 um, on ``BUFx16f_ASAP7_75t_L``
   * - tree and root buffers
     - ``BUFx12f_ASAP7_75t_L``. A tree net whose loads see more than 55 ps of slew at SS is split, and its farther half of loads moves to a copy of its driver beside them (its farthest load, where it has two or three, to a copy halfway to it)
   * - clock gates
     - clustered by 8 within 40 um on the gate tree
   * - dummy loads
     - none
   * - wires
     - nets between buffers estimated with the resistance and capacitance of M5 and routed on M4 to M7, with no non-default rule; leaf nets routed on the signal layers, and timed at 80 ohm/um in the split rounds (below)
   * - gated trees of 400 registers or more
     - the gate moves up its own path, behind a ``BUFx12f`` of its own beside the driver. Each candidate net is tried with the feed buffer in place and timed on the estimate, since the wire from the feed buffer to the gate, which stays where it is, and its slew at the gate come on top of the buffer's delay (run record full-6). The deepest tree moves first, to the highest net that keeps its mean within 10 ps of the reference, and its mean becomes the reference; every other gate goes to the net where its mean comes nearest that
   * - splits after the SRAM feeds
     - the copy of a net between buffers stays beside its twin, so that the balanced paths gain no wire; on full-5 two copies among their loads on the root's nets delayed the ``u_regressor`` branch by about 20 ps (run record full-6)
   * - delay chains
     - buffers are removed from the head of each chain while the registers behind it stay within 10 ps of the reference, once after the gates move and once more after the SRAM feeds are in
   * - registers far from their leaf
     - a register more than 40 um from its leaf buffer moves to the nearest leaf buffer of the same gate

The leaves of 40 on a ``BUFx16f`` need one level fewer than the 24 on a ``BUFx12f`` of release 1.0. The builder's dummy loads (391 inverters in release 1.0) only balance capacitance between branches and draw power on every edge. The builder's clusters can take in a few registers 100 um away, whose clock pins then see the worst slew of the tree, which is why far registers move.

The clock-path slew limit for the constraints (``set_max_transition -clock_path``) is 63 ps, set in ``flow/constraints/common.sdc``. The specification holds register clock pins to 60 ps at TT, and the slowest of them sit at the far end of a leaf wire, where the slew is set by the wire more than by the buffer. There the slew at SS is only 1.06 times that at TT, as the worst register clock pin of run full-2 showed (72.9 ps at SS in the flow's clock report, 68.5 ps at TT in sign-off). The limit at SS is therefore 60 ps times 1.06, rounded down. A buffer's own output transition is 1.42 times slower at SS than at TT (``BUFx16f_ASAP7_75t_L``, Liberty of both corners), so the same limit holds a driver-bound pin to about 44 ps at TT. The ratio of 1.42 does not apply to the leaf pins, because a tree built to the 85 ps that it gives had 40 register clock pins over 60 ps at TT (run record full-2, design review, finding C6).

Sign-off's electrical check reads the limit in every mode and corner, and ``clock_report.tcl`` measures it at every tree pin of the final layout. The tree is built to 55 ps at SS on estimated parasitics, 8 ps under the limit. A tree net over the aim is split, or, where its only load is a buffer far from its driver, that buffer moves beside the driver, and a clock gate over the aim takes the next drive strength; this repeats until no net is over, and once more after the SRAM feeds.

The split rounds time the leaf nets at 80 ohm/um and go back to the platform's values after them. The global router keeps the clock layers, M4 to M7, for the nets between buffers only, and routes a leaf net, which reaches register pins, on the signal layers (M2 and M3, with about 130 vias each). Extracted, the leaf nets of full-4 read a median of 73 ohm/um (the SPEF's resistance over the routed length) and 80 ohm/um at the ninth decile, against the 32 ohm/um that the platform's estimate gives a signal net. Their capacitance and driver slew matched the estimate, so the error lies in the resistance, and the far registers of a leaf read up to 23 ps more than the estimate. Timed at the ninth decile, the leaves of full-4 that routed at 59 to 66 ps read 77 to 88 ps and are split, while each leaf that reads under 55 ps routed at 55.1 ps or less (run record full-5). The nets between buffers keep the M5 estimate of 19 ohm/um, although they read a median of 28 ohm/um, because timed at 30 ohm/um the long nets near the root read up to 150 ps, which their routes on M6 and M7 do not reach, and the splits that followed overloaded the root net (run record full-5, first tree stage). What no estimate at the tree stage foresees, such as a detour, the hold ECO mends on the extracted wires (closure manual, Hold ECO).

The Vt plan is set in the stage settings from the start:

- Synthesis maps to LVT only. The RTL's clock gates are RVT.
- The floorplan stage moves the fabric domain to RVT: the ``hclk`` registers and the cells of their input cones that no ``clk`` register or output shares.
- Port buffers, electrical repair and global placement use LVT only.
- Setup repair after placement may use SLVT where it needs it.
- Hold buffers, from the clock-tree stage on, are RVT.

Every placement stage prints the Vt mix. The leakage-recovery ECO later brings the closed database to at least 30% RVT and at most 32% SLVT.

Placement
---------

Global placement removes the synthesis buffers and runs timing-driven and routability-driven at a target density of 0.64. At 0.65 the netlist of block-3 diverged, with the capture unit's flops spread over 39 um (one standard deviation) in y and a worst slack of -1,065 ps after global placement, against -58 ps at 0.64 (run record block-3). Global placement gave the same result with 5, 8 and 10 threads. A global placement that ends below -300 ps of worst slack has diverged: the stage then writes ``3_1_global-diverged.odb`` and stops the flow. After stitching, detailed placement buffers the ports, repairs slew, capacitance and fanout, repairs setup on the worst 10% of the failing endpoints, legalizes and runs ``check_placement``.

Continuous integration
----------------------

``make ci`` runs, in this order, the checks of ``signoff`` on the RTL and the bench (lock, design, bench, coverage and mutants), the model's pytest, the flow through scan stitching after global placement, the plan check, the plan check on a moved outline (below) and ``signoff run --early`` on the stitched database. The flow itself fails on these conditions:

- a constraint that matches nothing, in any stage that reads ``func.sdc``,
- a macro outside the core, in an orientation other than R0 or MY, or overlapping another, at the floorplan,
- a supply pin on no net, or a supply net that ``check_power_grid`` finds broken, at the power grid,
- an unconstrained or unclocked endpoint, or a loop, after stitching (the SE pins aside, which the flow leaves untimed).

A run of ``.ci/run`` on a copy of the repository without ``build``, with an empty home folder and ``CI=true``, took 18 minutes and exited with status 0: about 1 minute for the package installs, 6 minutes for the bench, coverage and mutant checks, 4 minutes for synthesis, 1 minute for floorplan, scan replacement and power grid, 6 minutes for global placement, and 2 minutes for stitching, the plan check and the early sign-off run.

The plan check (``flow/scripts/check_plan.tcl``) holds the stitched database and the flow settings to the floorplan and scan targets of the specification:

- the settings' utilization, aspect ratio, 14 um channel, routing layers and chain count,
- the fixed outline: the settings' core and margin against the die, and the database's die and core, to the database unit,
- the utilization of the synthesised netlist in the core (within half a point of 56%) and the aspect ratio of the core (within 1% of 2:1),
- the orientation of each macro, and a placement blockage over every gap under 14 um,
- every port on its planned edge, no pin above M7, and supply pins on M9 only,
- nine chains, eight in ``clk`` and one in ``hclk``, each from its ``scan_in`` to its ``scan_out``, every scan flop on exactly one chain with SE on ``scan_en``, and no chain ending on a synchroniser's first stage.

``make ci`` also runs the plan check on a copy of the stitched database whose die reaches one site (0.054 um) further east (``tests/plan/move_outline.tcl``), and fails unless the check exits with status 1 and names the outline. On the stitched database of the fixed outline it reported ``FAIL outline: die is 0.0 0.0 229.986 117.18 um, fixed at 0 0 229.932 117.180 um`` and 33 east pins off their edge, 34 failures in all.

The plan check was seen to fail on a bad input. A copy of the stitched database was written with the capture memory turned to R0 (which also opens a 3.28 um gap at its side) and with the pin of ``tx_valid`` moved to the north edge. The check then reported three failures, the orientation, the unblocked gap and the pin side, and exited with status 1, while the unchanged database passed.
