set ::clock_tree_built 1
set input 5_1_grt.odb
source [file join [file dirname [info script]] open.tcl]
set reports $build/reports
file mkdir $reports
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes"
}

detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]

# antennas, each repair followed by a fresh route
set rounds 0
check_antennas -report_file $reports/5_2_antennas.rpt
while {[ant::antenna_violation_count] > 0 && $rounds < 5} {
  repair_antennas
  detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  check_antennas -report_file $reports/5_2_antennas.rpt
  incr rounds
}

stop_on_route_violations $violations 5_2_route
write_db $build/5_2_route.odb
