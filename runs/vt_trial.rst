vt_trial: leakage-recovery ECO on the trial route
=================================================

The ECO ran on the trial routed database of post_trial (its five gain-column routing markers included), copied with its SPEF into ``build/vt``, by ``make -f Makefile -f flow/eco.mk BUILD=build/vt NUM_CORES=4 -o build/vt/6_final.hash -o build/vt/6_final.odb eco``. The two ``-o`` options keep make from rebuilding the trial database itself. The run took 14 minutes on 4 threads.

The slow-corner session swapped logic cells by slack in eleven rounds, from cells with more than 400 ps down to 60 ps. A round whose swaps pushed an endpoint below its floor, or a pin further over a slew or capacitance limit, put back the round's cells on and beside the worst path. The fast-corner session then put back 2,000 swaps near 295 hold endpoints that had lost up to 0.5 ps. Of the 65,896 candidates, 54,054 moved to RVT (54,051 from LVT, 3 from SLVT). Registers, clock buffers and clock gates kept their masters.

.. code-block:: text

   threshold 400 ps: 23451 swapped,  160 put back in 2 passes, 23291 rvt swaps in all, wns 13.04 ps, tns 0.00 ps
   threshold  60 ps:   645 swapped,  610 put back in 4 passes, 56047 rvt swaps in all, wns 13.19 ps, tns 0.00 ps
   pass 1: hold wns 2.32 ps, tns 0.00 ps, 295 endpoints below their floor, 0 pins newly or further over a limit
   pass 2: hold wns 2.85 ps, tns 0.00 ps, 0 endpoints below their floor, 0 pins newly or further over a limit
   54054 cells swapped to rvt

The figures below come from fresh sessions on the ECO database, one corner each, in mode func (``eco/vt_timing.tcl``, ``eco/leakage.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - RVT
     - 10.1% (8,929)
     - 71.2% (62,983)
   * - SLVT
     - 0.3% (263)
     - 0.3% (260)
   * - LVT
     - 89.6% (79,252)
     - 28.5% (25,201)
   * - setup WNS, SS
     - +13.04 ps
     - +13.19 ps
   * - setup TNS, SS
     - 0
     - 0
   * - hold WNS, FF
     - +2.85 ps
     - +2.85 ps
   * - pins over the slew limit, SS / FF
     - 37 / 13
     - 37 / 13, none further over
   * - TT leakage of the logic cells
     - 101.73 uW
     - 58.72 uW (42% less)
   * - TT leakage of the ten SRAMs (estimate)
     - 1289.00 uW
     - 1289.00 uW
   * - TT leakage in all (estimate)
     - 1390.73 uW
     - 1347.72 uW (3.1% less)

The SRAM figure rests on the typical-only fakeram views, which have no corner variants, so it is the same in both columns and every total that contains it is an estimate.

The footprints of all 84 masters that the candidates use were compared with their RVT twins (size, every pin shape, and obstructions on routing and cut layers), and all were equal. The LEFs of the three flavours differ only in their implant layers, for all 212 cells. The swap therefore needed no routing, and the SPEF of the closed database was kept.

Vt-mix check
------------

The Vt-mix check was run once on the database before the ECO, where it must fail. It exited with status 1:

.. code-block:: text

   vt mix target (rvt at least 30.0%, slvt at most 32.0%): missed
   Error: leakage.tcl, 73 vt mix misses its target: rvt 10.1% (at least 30%), slvt 0.3% (at most 32%)

Sign-off
--------

``signoff run signoff/grado_dpd_vt.toml --only frozen,timing -D build=build/vt`` gave SIGNOFF FAIL. Frozen passed in full (ports, clock tree, logic, placement, pins, pin order, outline and every wire and via layer), and so did slack, parasitics, corners, constraints, exceptions and sdc. The two misses are the ones that post_trial found on the same route before the ECO, with the same figures:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 37 pins over; worst _093952_/A1 0.3425 ns (at most 0.32)
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.054865 ns (at most 0.04705), u_control.access_wdata[12]$_DFFE_PP_/CLK
   figures: setup_slack_ns=0.013189 hold_slack_ns=0.00285

An earlier sign-off run of the first ECO result also kept ``netlist`` in the frozen table. That item failed on every swap, since it compares masters, so it was dropped and ``logic`` covers the connections. The same run showed that swaps had pushed pins that already missed the slew limit further over it (worst 0.3624 ns at SS). The ECO now also puts back swaps near a pin that goes further over a limit, and the slew figures above are again those of the database before the ECO.

What failed or was not checked
------------------------------

The trial database is not the closed one, so these figures will change on the database from ``build/flow``. Sign-off was run only for frozen and timing. DRC, LVS, power and IR drop were not run on the ECO's GDS. The shift mode was not used by the swap, and only the sign-off run times it. Registers stayed LVT because an RVT clock pin loads the tree less and moved clock arrivals by up to 0.6 ps, which lost setup slack at endpoints below the 50 ps guard in the first attempt.
