set corner $::env(ECO_CORNER)
set database $::env(ECO_DIR)/6_final.odb
set spef $::env(ECO_DIR)/6_final.spef
source [file join [file dirname [info script]] open.tcl]

# a fresh session on the eco database, against the endpoints of the closed database
lassign [dict get {slow {slack_max setup} fast {slack_min hold}} $corner] property check
set guard [set ${check}_guard]
set before [read_slacks $eco_dir/before_$corner.tsv]
set after [endpoint_slacks $property]
set failing [failing_endpoints $before $after $guard]
set missing {}
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    lappend missing $name
  }
}
set start_violators [limit_violators $eco_dir/limits_before_$corner.rpt]
set violators [limit_violators $eco_dir/limits_$corner.rpt]
set worse [worse_violators $start_violators $violators]

set report [open $eco_dir/timing_$corner.rpt w]
puts $report "$check at the $corner corner, mode func"
puts $report [format "%-28s %10s %10s" figure before after]
puts $report [format "%-28s %10.2f %10.2f" "worst slack (ps)" [worst_slack $before] [worst_slack $after]]
puts $report [format "%-28s %10.2f %10.2f" "total negative slack (ps)" [negative_total $before] [negative_total $after]]
puts $report [format "%-28s %10d %10d" "timed endpoints" [dict size $before] [dict size $after]]
puts $report [format "%-28s %10d %10d" "pins over a limit" [dict size $start_violators] [dict size $violators]]
puts $report "pins newly or further over a slew or capacitance limit: [llength $worse]"
puts $report "endpoints below min(start, max($guard ps, start wns)) - $epsilon ps: [llength $failing]"
foreach name [lrange $failing 0 19] {
  puts $report [format "  %s %.2f -> %.2f" $name [dict get $before $name] [dict get $after $name]]
}
close $report
set in [open $eco_dir/timing_$corner.rpt]
puts [read $in]
close $in

if {[llength $failing] || [llength $missing] || [llength $worse]
    || [worst_slack $after] < [worst_slack $before] - $epsilon
    || [negative_total $after] < [negative_total $before] - $epsilon} {
  error "$check at the $corner corner is worse after the eco"
}
