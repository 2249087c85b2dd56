set ::clock_tree_built 1
set input 4_cts.odb
source [file join [file dirname [info script]] open.tcl]
set reports $build/reports
file mkdir $reports
set_propagated_clock [all_clocks]

# m2 to m7 for signals, m8 and m9 stay with the grid
set_global_routing_layer_adjustment M2-M7 0.25

proc route_overflow {log} {
  if {![regexp -line {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $log -> horizontal vertical total]} {
    error "global_route printed no overflow total"
  }
  return $total
}

pin_access
utl::teeStringBegin
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
set overflow [route_overflow [utl::teeStringEnd]]
puts "global route overflow: $overflow"
if {$overflow > 0} {
  write_db $build/5_1_grt-failed.odb
  error "global route left $overflow overflows, see $reports/congestion.rpt"
}

# electrical repair on routed parasitics
estimate_parasitics -global_routing
set max_utilization 80
set_dont_use *_ASAP7_75t_R

# the extracted wires of the routed block gave up to 7% more slew than the global-route estimate, so
# repair aims 15% below the library limit
set slew_margin 15
repair_design -verbose -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# setup repair in lvt and slvt, hold with rvt buffers alone
estimate_parasitics -global_routing
repair_timing -setup -verbose -repair_tns $setup_repair_tns -max_utilization $max_utilization
unset_dont_use *_ASAP7_75t_R
set_dont_use $dont_use_cells
set hold_margin 10
set_dont_use [list *_ASAP7_75t_L *_ASAP7_75t_SL]
repair_timing -hold -verbose -hold_margin $hold_margin -max_utilization $max_utilization
unset_dont_use [list *_ASAP7_75t_L *_ASAP7_75t_SL]
set_dont_use $dont_use_cells
puts "hold buffers: [rsz::hold_buffer_count]"
global_route -start_incremental
detailed_placement
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt -verbose
set overflow [route_overflow [utl::teeStringEnd]]
puts "global route overflow after repair: $overflow"
check_placement -verbose
global_connect

# antennas
check_antennas -report_file $reports/5_1_antennas.rpt
if {[ant::antenna_violation_count] > 0} {
  repair_antennas -iterations 5
  check_placement -verbose
  check_antennas -report_file $reports/5_1_antennas.rpt
}

estimate_parasitics -global_routing
report_corners
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_design_area
source [file join [file dirname [info script]] vt_mix.tcl]

if {$overflow > 0} {
  write_db $build/5_1_grt-failed.odb
  error "global route left $overflow overflows after repair"
}
write_db $build/5_1_grt.odb
