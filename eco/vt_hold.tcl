set corner fast
set database $::env(BUILD)/6_final.odb
set spef $::env(BUILD)/6_final.spef
source [file join [file dirname [info script]] open.tcl]
set db [ord::get_db]

set before [endpoint_slacks slack_min]
write_slacks $before $eco_dir/before_fast.tsv
set start_violators [limit_violators $eco_dir/limits_before_fast.rpt]
puts [format "start: hold wns %.2f ps, tns %.2f ps, %d endpoints, %d pins over a slew or capacitance limit" \
  [worst_slack $before] [negative_total $before] [dict size $before] [dict size $start_violators]]

# the swaps that setup allows
set swapped [dict create]
set in [open $eco_dir/swaps_slow.tsv]
while {[gets $in line] >= 0} {
  lassign [split $line \t] name from to
  set inst [$block findInst $name]
  set master [$db findMaster $from]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "$name is not a $from in [file tail $database]"
  }
  $inst swapMaster [$db findMaster $to]
  dict set swapped $name [list $inst $master]
}
close $in

# hold and slew at the fast corner. Swapped cells on the worst path of an endpoint that lost hold slack, and
# those that drive a pin newly or further over a limit, go back.
for {set pass 1} {$pass <= 10} {incr pass} {
  set after [endpoint_slacks slack_min]
  set failing [failing_endpoints $before $after $hold_guard]
  set new_violators [worse_violators $start_violators [limit_violators $eco_dir/limits.rpt]]
  puts [format "pass %d: hold wns %.2f ps, tns %.2f ps, %d endpoints below their floor, %d pins newly or further over a limit" \
    $pass [worst_slack $after] [negative_total $after] [llength $failing] [llength $new_violators]]
  if {![llength $failing] && ![llength $new_violators]} break
  set culprits [swap_culprits $new_violators $failing min $swapped]
  if {![llength $culprits]} {
    error "[llength $failing] endpoints and [llength $new_violators] limit pins are worse with no swapped cell near them"
  }
  foreach cell [lsort -unique $culprits] {
    lassign [dict get $swapped $cell] inst master
    $inst swapMaster $master
    dict unset swapped $cell
  }
}
if {[llength $failing] || [llength $new_violators]} {
  error "[llength $failing] endpoints still lose hold slack and [llength $new_violators] pins are worse against a limit"
}

set out [open $eco_dir/swaps.tsv w]
dict for {name entry} $swapped {
  lassign $entry inst master
  puts $out "$name\t[$master getName]\t[[$inst getMaster] getName]"
}
close $out
puts "[dict size $swapped] cells swapped to rvt"
source $::env(ROOT)/flow/scripts/vt_mix.tcl

# the wires are unchanged, so the spef stays and only the masters are new
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
set physical {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $eco_dir/6_final.v
file copy -force $spef $eco_dir/6_final.spef
