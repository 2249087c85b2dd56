source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)
set_thread_count $::env(NUM_CORES)

# libraries by corner
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  read_corner_liberty $tag -corner $corner
}

# design
if {[info exists input]} {
  read_db $build/$input
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $build/1_synth.v
  link_design $design
}
set block [ord::get_db_block]

# a constraint that matches nothing stops the flow
utl::teeStringBegin
read_sdc $::env(ROOT)/flow/constraints/func.sdc
set sdc_log [utl::teeStringEnd]
if {[regexp {not found|no valid objects} $sdc_log]} {
  error "func.sdc names objects that the design lacks"
}

# the flow leaves scan_en free so that the scan inputs are timed and get hold repair too. Its own edges are
# never timed, because sign-off holds it constant in both modes
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

source $platform/setRC.tcl
set_dont_use $dont_use_cells
if {[info exists input]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# worst and total slack of each corner, on the parasitics that the stage has set
proc report_corners {{label ""}} {
  set prefix [expr {$label eq "" ? "" : "$label, "}]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s%s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $prefix $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# after a detailed route: the router's and the antenna checker's violations stop the flow, and the database
# is kept as STAGE-failed.odb to be read
proc stop_on_route_violations {violations stage} {
  global build
  set antennas [ant::antenna_violation_count]
  puts "router violations: $violations"
  puts "antenna violations: $antennas"
  report_design_area
  if {$violations > 0 || $antennas > 0} {
    write_db $build/$stage-failed.odb
    error "$stage left $violations router violations and $antennas antenna violations"
  }
}
