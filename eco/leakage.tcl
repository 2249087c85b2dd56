set corner typical
set database $::env(LEAKAGE_DB)
source [file join [file dirname [info script]] open.tcl]
set scene [sta::find_scene $corner]

source $::env(ROOT)/flow/scripts/vt_mix.tcl
set mix {}
foreach {vt label} {L lvt R rvt SL slvt} {
  dict set mix $label [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]
}

# leakage by flavour, with the cells grouped as vt_mix.tcl counts them. The srams have only a typical view, so their figure is an estimate.
set groups {lvt rvt slvt sram other}
set leakage [dict create]
set members [dict create]
foreach group $groups {
  dict set leakage $group 0.0
  dict set members $group 0
}
foreach cell [get_cells *] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  set group other
  if {[$master isBlock]} {
    set group sram
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}
      && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    set group [dict get {L lvt R rvt SL slvt} $vt]
  }
  set power [sta::instance_power $cell $scene]
  dict set leakage $group [expr {[dict get $leakage $group] + [lindex $power 2]}]
  dict incr members $group
}
set leakage_total [tcl::mathop::+ {*}[dict values $leakage]]

set report [open $::env(LEAKAGE_REPORT) w]
puts $report "tt leakage of [file normalize $database]"
puts $report [format "%-8s %7s %12s" group cells leakage_uw]
foreach group $groups {
  puts $report [format "%-8s %7d %12.2f" $group [dict get $members $group] [expr {1e6 * [dict get $leakage $group]}]]
}
puts $report [format "%-8s %7d %12.2f" total [tcl::mathop::+ {*}[dict values $members]] [expr {1e6 * $leakage_total}]]
puts $report "other holds taps and fillers. The sram figure rests on the typical-only view and is an estimate."
puts $report ""
puts $report [format "vt mix of %d cells: lvt %.1f%%, rvt %.1f%%, slvt %.1f%%" $total \
  [dict get $mix lvt] [dict get $mix rvt] [dict get $mix slvt]]

# against the database before the eco
if {[info exists ::env(LEAKAGE_START)]} {
  set start [open $::env(LEAKAGE_START)]
  while {[gets $start line] >= 0} {
    if {[lindex $line 0] eq "total"} {
      set start_total [expr {1e-6 * [lindex $line 2]}]
    }
  }
  close $start
  puts $report [format "leakage %.2f uW against %.2f uW before, %.1f%% less" [expr {1e6 * $leakage_total}] \
    [expr {1e6 * $start_total}] [expr {100.0 * (1.0 - $leakage_total / $start_total)}]]
}

# vt targets of the specification
set rvt_min 30.0
set slvt_max 32.0
set verdict [expr {[dict get $mix rvt] >= $rvt_min && [dict get $mix slvt] <= $slvt_max ? "met" : "missed"}]
puts $report "vt mix target (rvt at least $rvt_min%, slvt at most $slvt_max%): $verdict"
close $report
set in [open $::env(LEAKAGE_REPORT)]
puts [read $in]
close $in

if {[info exists ::env(VT_MIX_CHECK)] && $verdict ne "met"} {
  error [format "vt mix misses its target: rvt %.1f%% (at least %.0f%%), slvt %.1f%% (at most %.0f%%)" \
    [dict get $mix rvt] $rvt_min [dict get $mix slvt] $slvt_max]
}
