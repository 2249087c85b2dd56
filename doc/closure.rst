Grado-DPD clock tree, routing and finishing
===========================================

The stages after detailed placement build the clock trees, route the block and write the layout and the hand-off views. Each is an OpenROAD script in ``flow/scripts`` that reads the database of the stage before it, and ``flow/post_place.mk`` holds their make rules, with the same hash stamps as the stages up to placement. Every stage reads the libraries of both corners (SS and FF, all three Vt flavours, the macros' typical view in both) and the functional constraints, with ``scan_en`` left free as in placement.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - output in the build folder
     - work
   * - ``cts``
     - ``cts.tcl``
     - ``4_cts.odb``
     - clock trees, SRAM clock buffers, port clock buffers, setup and hold repair
   * - ``route``
     - ``global_route.tcl``, ``detail_route.tcl``
     - ``5_1_grt.odb``, ``5_2_route.odb``
     - global route, repair on routed parasitics, antenna check, detailed route
   * - ``hold-eco``
     - ``hold_eco.tcl``
     - ``5_3_hold.odb``
     - setup swaps and hold repair against extracted parasitics, incremental route of the changed nets
   * - ``finish``
     - ``finish.tcl``
     - ``6_final.odb``, ``.def``, ``.v``, ``.spef``
     - filler, supply connection, netlist, extraction
   * - ``gds``
     - ``gds.py``
     - ``6_final.gds``
     - KLayout stream with the kit's cell layouts
   * - ``views``
     - ``views.tcl``
     - hand-off views in ``build/grado_dpd/views``
     - Liberty, LEF abstract, constraints by mode, copies of the layout, netlist and parasitics
   * - ``clock-report``
     - ``clock_report.tcl``
     - ``reports/clock_*.tsv``
     - clock latency, skew and slew in each mode and corner
   * - ``signoff``
     - none
     - ``build/signoff/grado_dpd``
     - the sign-off command on the finished block

Clock tree
----------

``clk`` enters on the west edge and ``hclk`` on the north edge. The tree stage builds both trees to the plan of the implementation manual (Clock tree plan) and then stitches the scan chains again in the order of the tree. In order:

#. The ten SRAM clock pins are taken off the clock net. Left on it, they would form a tree of their own, balanced apart from the registers.
#. ``clock_tree_synthesis`` builds the register trees: leaves of up to 40 registers within 50 um on ``BUFx16f_ASAP7_75t_L``, tree and root buffers ``BUFx12f_ASAP7_75t_L``, the clock gates as sinks of the ungated tree in clusters of up to 8 within 40 um, each gated clock as a tree of its own, no dummy loads and no non-default rule. With the builder's default double spacing on their root nets, the 64 gated trees of the capture buffer, whose roots lie close together near the south edge, left spacing markers that detailed routing did not clear. The builder estimates its wires with the resistance and capacitance of M5 (19 ohm per um) rather than the platform's clock default (51 ohm per um), because the clock nets are routed on M4 to M7.
#. A ``BUFx12f_ASAP7_75t_L`` goes in at each clock pin, because the builder leaves the wire from the port to its root buffer on the outside driver (``BUFx2_ASAP7_75t_R``), which cannot carry it. The functional constraints are read again with ``::clock_tree_built`` set, so that the port delays count from the mean arrival at the registers. Every later stage sets the variable before it reads the constraints.
#. ``clock_balance.tcl`` splits any tree net whose loads see more than 55 ps of slew at SS (the farther half of four loads or more moves to a copy of the driver, which sits among them unless the net above is a clock gate's output or has fewer than four loads, where it stays beside its twin; the farthest of two or three loads moves to a copy halfway to it; a net whose only load is a buffer far from the driver has that buffer moved beside the driver instead, and a clock gate over the aim takes the next drive strength of ``ICGx1`` to ``ICGx5`` in RVT; in rounds until no net is over), moves registers that lie more than 40 um from their leaf buffer to the nearest leaf of the same gate, moves the gates of the four trees of 400 registers or more up their own paths behind a buffer each, and removes delay buffers from the head of each delay chain while the registers behind it stay within 10 ps of the reference. The reference is the mean arrival of the deepest gated tree (the engine clock) with its gate on the root net.
#. Each SRAM gets a ``BUFx12f_ASAP7_75t_L`` of its own beside its clock pin, fed from the net of the ungated tree that best gives the lead of the next section. The nets tried have a pin within 40 um of the clock pin, or within 20 um of the nearest where none is that close, so that no long wire loads the feed net. The four nets whose estimate comes nearest are connected in turn and timed, and the best is kept. The SRAM feeds load the ungated tree, so the delay chains are trimmed and the slow nets split once more after them.
#. ``scan_order.tcl`` stitches the chains in the order of the tree, and ``scan_ends.tcl`` moves a chain end that lies more than 15 ps from the mean arrival of the sample-interface registers, as the implementation manual describes.

SRAM clock lead
---------------

Every SRAM input has 50 ps of hold at every corner in the typical-only view, more than a flop's clock-to-output at FF. A hold check on an SRAM input at FF needs the data to arrive 50 ps after the SRAM's clock edge, plus the 8 ps of hold uncertainty and the 10 ps of repair margin. The shortest launch from a flop beside the SRAM takes about 30 ps of clock-to-output and 5 ps of wire at FF, so with the SRAM clocked with its flops about 50 + 8 + 10 - 35 = 33 ps are missing, which hold buffers on the SRAM inputs would otherwise have to make up (run record diagnosis-1). The SRAM clock therefore leads the mean arrival of the registers that launch into it by about 30 ps at FF. The tree's delays at SS are 1.6 times those at FF (mean insertion delay 340 against 208 ps on the tree-stage estimate), so the lead is set as 50 ps at SS.

The lead costs setup on the address, write-data and enable paths into the SRAM at SS and gives the same amount to its read path. The tree stage prints the lead that each SRAM reached and the worst slack after the leads. Where the nets near an SRAM cannot give the full lead, or setup cannot give it, the hold repair covers the rest with buffers, and the record of the run counts them.

Repair
------

Timing is repaired in the same session as the tree, and again on the global-route parasitics, at both corners together.

.. list-table::
   :header-rows: 1

   * - step
     - cells allowed
     - setting
   * - electrical repair
     - LVT and SLVT
     - slew 15% below the library limit, capacitance and fanout limits of the libraries
   * - setup repair
     - LVT and SLVT
     - total negative slack to the same share as in placement, utilization up to 80%
   * - hold repair
     - RVT buffers only
     - 10 ps of margin, utilization up to 80%

The slew margin is there because extraction of the routed block gave up to 7% more slew than the global-route estimate on long nets (run post_trial). Hold buffers are RVT because they sit on paths with slack and should not add leakage. The SRAM inputs need 50 ps of hold at every corner, which the flops that drive them do not give without help.

The hold margin is derived from the hold at FF at which release 1.0 was signed off, +9.1 ps (run record release-1), and from what the block loses after the last repair. The hold ECO below times the nets of its new buffers on estimated parasitics, and extraction of the finished block then reads less than the repair reached. On block-4 the loss was 0.9 ps (+10.0 ps to +9.1 ps), so the earlier repairs keep 9.1 + 0.9 = 10 ps, which leaves the hold ECO few endpoints. On full-4 the loss was 1.1 ps (+10.0 ps to +8.9 ps, run record full-4), so the hold ECO aims at 9.1 + 1.1 ps, rounded up to 11 ps. The loss can be larger: on release-1.1 the finishing stage read +11.0 ps and sign-off +9.8 ps, 1.2 ps less (run record release-1.1). The 8 ps of hold uncertainty in the constraints is separate from it and stays in every check.

Routing
-------

.. list-table::
   :header-rows: 1

   * - nets
     - layers
   * - signals
     - M2 to M7
   * - clocks
     - M4 to M7
   * - supply
     - M1 and M2 rails, straps on M5 to M9, block pins on M9

M8 and M9 carry the supply only. Global routing reduces the capacity of M2 to M7 by 25%, runs up to 100 congestion iterations and writes the congestion report to ``reports/congestion.rpt``. Any overflow stops the stage, after it has written ``5_1_grt-failed.odb`` for inspection, because detailed routing does not converge from an overflowed route.

After global routing, electrical repair, setup repair and hold repair run once more on the routed parasitics, and the changed nets are routed again incrementally. The kit's technology LEF has no antenna rules, so the antenna check finds nothing. It is run anyway, and a repair follows only if it reports a violation.

Detailed routing runs up to 64 iterations. The stage stops, after writing ``5_2_route-failed.odb``, if any router violation or antenna violation remains.

Hold ECO
--------

The routing stage repairs on global-route parasitics. Extraction of the routed block can still show hold misses at FF on SRAM inputs (run record block-3), setup at SS under its margin, and pins over the libraries' 320 ps slew limit at SS on long nets that the placement estimate put well under it (run record full-2, design review, finding C7). ``hold_eco.tcl`` therefore works on the extracted wires in four sessions, because a session that extracts drops the router's patches from its database in memory and so writes none. The first session extracts the routed block. The second reads that SPEF for both corners, mends the clock tree (step 1 below), routes the mended nets again and writes ``5_3_clock.odb``. The third extracts that database, and the fourth reads its SPEF and makes the three repairs (steps 2 to 4). The clock step has a session of its own because the mended tree nets have no parasitics in the session that changes them, and the repairs would then time the branches below them early (run record full-5).

#. Every tree net whose pins read more than 58 ps at SS, 5 ps under the clock-path limit, is mended once: a clock gate takes the next drive strength, a buffer with two loads or more gets a copy that takes its far loads by the rule of the tree stage (the farther half of four or more, the farthest of two or three), and a buffer with a single load the next size. A net of two or three loads is split rather than sized up, because the next size left such a net, 100 um wide, at 63.2 ps (run record full-5). A leaf's copy sits among its registers. Any other copy sits beside its twin, because a copy among its loads hangs a long wire on the net above, which then read 63.5 ps (run record full-5, probe of the hold ECO). The step is needed because the tree stage cannot foresee a detour or a leaf that routes worse than its estimate (implementation manual, Clock tree plan).
#. Every pin over a slew or capacitance limit is repaired as in the earlier stages, with the 15% slew margin (``repair_design``).
#. Every setup endpoint below 20 ps at SS gets faster cells of the same footprint on its worst path (``repair_timing -setup -match_cell_footprint`` without buffering, cloning, pin swaps or down-sizing), mostly LVT cells swapped to their SLVT twins. The 20 ps margin is the setup at SS at which release 1.0 was signed off, +15.6 ps (run record release-1), plus the 0.3 ps that the same flow lost from the routed extraction to sign-off (run record block-4) and 4 ps for the hold buffers that follow and load some of the same nets.
#. Every hold endpoint below the 11 ps margin at FF (Repair, above) gets RVT buffers.

Setup may not fall below zero after the hold repair, or below its start where that is negative, or the stage stops. Only the new and resized cells move in legalization, every net on them loses its wires, and global and detailed routing run incrementally. In the repair session each new cell keeps a free site on either side while it is legalized, because hold buffers packed among the registers of ``u_rls.u_coef`` and ``u_regressor`` left shorts on M2 beside them that no router iteration cleared (run record full-11). The stage stops on any router or antenna violation. In the clock session, the net that a split copy took loads from loses its wires too. If the router stops at a pin without an access point (DRT-1231) on a net that the session did not touch, such as the scan enable pin of a register beside a resized clock gate, that pin's net loses its wires and the router runs again, up to three times. Note that the router can then route the whole block again instead of the changed nets alone, which costs about 30 minutes (run record full-6). A clock session with no tree net over its aim writes its database unchanged, and so does a repair session with no pin over a limit and hold at FF and setup at SS at their margins. The repair session's log counts its new instances (``hold buffers added``), because the repair's own count (RSZ-0032) was wrong on block-4 (run record block-4). The clock session's copies are counted apart (``tree cells added``).

Finishing
---------

The finishing stage reads ``5_3_hold.odb``. Every row is filled with the plain filler cells ``FILLER`` and ``FILLERxp5`` of each flavour (L, R and SL), and the taps stay where the floorplan put them. Decap cells are not used, because their M1 shapes can come too close to wires that are already routed. ``global_connect`` then ties the supply pins of every new cell.

The database, the DEF and the netlist are written before extraction, because extraction drops the router's patches from the database in memory. The netlist leaves out filler and tap cells. OpenRCX extracts the parasitics with the platform's rules into one SPEF, and the stage reads that SPEF once for each corner before it reports timing, since a single read annotates one corner only.

The GDS is streamed by KLayout from the DEF, with the layer map of the platform's technology file and every LEF named by its full path. Each cell stays an instance of its own layout from the kit's GDS. The SRAMs have no layout in the kit and remain empty cells, which sign-off treats as black boxes. A cell other than an SRAM without a layout stops the stream.

Hand-off views
--------------

``make views`` writes the views from the database of the leakage-recovery ECO (``eco/6_final.odb`` and its SPEF), the one that is handed over. It shares every wire and cell place with the closed block and differs in cell flavours only.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``grado_dpd.gds``
     - layout
   * - ``grado_dpd.lef``
     - abstract, with every used layer blocked over the block
   * - ``grado_dpd.v``
     - netlist without filler and tap cells
   * - ``grado_dpd_ss.lib``, ``grado_dpd_ff.lib``
     - timing models at SS and FF in mode ``func``
   * - ``grado_dpd.spef``
     - extracted parasitics
   * - ``grado_dpd_func.sdc``, ``grado_dpd_shift.sdc``
     - the constraints of each mode as read on the final layout
   * - ``grado_dpd_pins.rst``
     - the pins by edge with layer and position, and the supply straps, written from the abstract by ``pin_table.py``
   * - ``leakage.rpt``
     - leakage at TT before and after the Vt recovery

Each timing model is written in a session that loads one corner only. With both loaded, the fast model takes the slow clock-to-output delays, which hides hold misses at the chip level. The models are written from a copy of the functional constraints without ``set_driving_cell``, because the model would otherwise count the outside driver of the clock port into every arc. The clocks are propagated and their source latency is zero.

Clock report
------------

``clock_report.tcl`` measures the built trees in one session for each mode and corner, on ``4_cts.odb`` with estimated parasitics after the tree stage and on ``6_final.odb`` with the extracted SPEF for ``make clock-report``. That target also measures the ECO's database (``eco/6_final.odb``) in mode ``func`` at both corners, since its insertion delays are the ones that the integration notes give. It walks each clock from its source port through buffers, inverters, clock gates and muxes to the register and SRAM clock pins, and prints one row per clock.

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``flops``
     - register clock pins with a timed arrival
   * - ``untimed``
     - register clock pins without one
   * - ``min lat``, ``mean lat``, ``max lat``
     - insertion delay of the rising edge at the register clock pins
   * - ``spread``
     - largest less smallest insertion delay
   * - ``sram lat``
     - range of insertion delay at the SRAM clock pins
   * - ``pins``, ``slew``
     - pins of the tree and the largest slew among them
   * - ``limit``
     - the clock-path slew limit that the constraints set, if any

The per-pin slews and latencies are written to ``reports/clock_DB_MODE_CORNER.tsv``, and the timer's own related-register skew follows the table. The script fails when a pin of a tree has a slew above the limit that the mode's constraints set with ``set_max_transition -clock_path``. When the constraints set no such limit it says so and passes.

In mode ``shift`` the clock gates have their test enable held at 1, and OpenSTA then passes no rising edge through them. The registers behind the gates are counted as untimed in that mode, while the slews along their branches are computed and checked as in ``func``.

Leakage-recovery ECO
--------------------

``make eco`` brings the closed block to the specification's Vt mix by swapping logic cells from LVT or SLVT to their RVT twins on the routed database. Each session loads one corner, because with several corners loaded OpenSTA mixes their clock latencies. The scripts are in ``eco/`` and the rules in ``flow/eco.mk``; the results go to ``eco/`` in the build folder.

.. list-table::
   :header-rows: 1

   * - session
     - corner
     - work
   * - ``vt_recovery.tcl``
     - SS
     - swaps cells in batches, from the cells with most setup slack down (400 ps to 60 ps), and puts back the batch's cells on the worst path of each endpoint that falls below its floor or beside it; writes ``swaps_slow.tsv``
   * - ``vt_hold.tcl``
     - FF
     - applies those swaps and puts back those on the worst path of each endpoint that loses hold below its floor; writes ``6_final.odb``, ``.def``, ``.v`` and a copy of the SPEF
   * - ``vt_timing.tcl``
     - SS, then FF
     - a fresh session on the ECO database against the endpoint slacks of the closed one; writes ``timing.rpt``
   * - ``leakage.tcl``
     - TT
     - leakage by flavour before and after, and the Vt mix against the specification's targets; writes ``leakage.rpt``

Only logic cells whose RVT twin has the same size, pin shapes and routing obstructions are candidates, so no wire changes and the SPEF of the closed block stays valid. Registers, clock-tree cells and every cell on a clock net keep their masters, because the RVT clock pin loads the tree otherwise and would move clock arrivals. A pin that comes newly or further over a slew or capacitance limit also sends its driving swaps back.

An endpoint that starts above its guard (50 ps of setup, 10 ps of hold) may lose slack down to the guard, and one below it may lose no more than 0.1 ps, so neither the worst slack nor the total negative slack can fall. The setup session holds endpoints 1 ps above the setup guard, because the hold session puts some swaps back and an LVT input loads its driver otherwise than an RVT one. Without that headroom one endpoint fell from 80.8 ps to 49.7 ps in the fresh check at SS (run record block-1). ``vt_timing.tcl`` keeps the guard itself, and any endpoint below its floor, any timed endpoint lost, any pin newly over a limit, or a lower worst or total slack fails the stage. The second ``leakage.tcl`` session fails where the Vt mix misses the specification's targets.

The leakage of the SRAMs comes from their typical-only view, so every leakage figure that includes them is an estimate. ``signoff/grado_dpd_vt.toml`` judges the ECO database as a configuration of its own, with ``[frozen]`` against the closed block's netlist and wires.
