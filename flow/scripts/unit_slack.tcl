# worst setup slack by top-level unit, over the endpoints within 50 ps of failing
set units [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 50.0] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  set slack [get_property $path_end slack]
  set unit [lindex [split $endpoint ./] 0]
  if {[llength [split $endpoint ./]] == 1} {
    set unit ports
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [list $slack 0 0 $startpoint $endpoint]
  }
  lassign [dict get $units $unit] worst failing near first last
  dict set units $unit [list $worst [expr {$failing + ($slack < 0)}] [expr {$near + 1}] $first $last]
}
puts [format "%-16s %9s %8s %8s  %s" unit "wns (ps)" failing "< 50 ps" "worst path"]
dict for {unit row} $units {
  lassign $row slack failing near startpoint endpoint
  puts [format "%-16s %9.1f %8d %8d  %s -> %s" $unit $slack $failing $near $startpoint $endpoint]
}
