set design grado_dpd
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram7_64x28 fakeram7_128x64 fakeram_256x64}

# the cell Liberty of one corner (SS, FF or TT), every flavour, and the macros' one typical view, which stands
# in at every corner. Extra arguments go to read_liberty (-corner NAME). The caller has sourced this file.
proc read_corner_liberty {tag args} {
  upvar 1 platform platform macro_masters macro_masters
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] family date
      read_liberty {*}$args $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty {*}$args $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty {*}$args $platform/lib/NLDM/$macro.lib
  }
}

# cells that no stage uses: the platform's congestion list, DFFHQx4 (no scan twin), latches and
# negative-edge or reset flops (no scan twin either), and the clock gates with a fixed duty cycle
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* DHL* DLL* ICGx*DC_*}

# floorplan: the fixed outline of the frozen design, derived in the implementation manual (Outline and
# utilization) from the frozen synthesis at 56% and 2:1: a core of 4,178 sites by 418 rows inside a 2.16 um
# margin, so that a netlist change moves neither the outline nor the macros and pins placed against it
set utilization 0.56
set aspect_ratio 2.0
set core_width 225.612
set core_height 112.86
set core_margin 2.16
set macro_halo 2.0
set min_channel 14.0
set capture_channel 20.0
set rls_channel 33.0
# stacked gain macros: their lowest m4 pin lies 0.048 um above the edge, and the macro below carries an m4
# obstruction over its whole area, so a gap of four m4 tracks lets a wire leave that pin at the spacing rule
set gain_gap 0.192
set pin_pitch 0.432
set pin_layers {west M4 east M4 north M5 south M5}
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_L

# scan
set compute_chains 8

# power grid
set supply_pin_layer M9

# placement
# 0.65 spread the capture unit over the die on the netlist of block-3 (worst slack -1,065 ps after global
# placement, -478 ps after detailed placement); 0.64 gave -58 ps on the same netlist (run block-3)
set place_density 0.64
# a global placement that ends below this worst slack (ps) has diverged and stops the flow; block-1 and
# block-2 ended at -118 and -107 ps
set place_diverged_wns -300
set setup_repair_tns 10

# routing layers, signals and clocks no higher than M7
set signal_layers M2-M7
set clock_layers M4-M7

# vt: lvt base, slvt only where setup repair needs it, rvt for the fabric domain and hold buffers
set base_vt L
set fabric_vt R
