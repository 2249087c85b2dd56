source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)
set input [expr {[info exists ::env(CLOCK_REPORT_DB)] ? $::env(CLOCK_REPORT_DB) : "6_final.odb"}]
set mode $::env(CLOCK_REPORT_MODE)
set corner $::env(CLOCK_REPORT_CORNER)
set reports $build/reports
file mkdir $reports

# one corner a session
set tag [dict get {slow SS fast FF} $corner]
define_corners $corner
read_corner_liberty $tag
read_db $build/$input

set spef [file rootname $build/$input].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# the sdc's clock-path slew limits are noted as the sdc sets them, because write_sdc and the timer's limit
# checks do not give them apart from the library limits.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -not -glob $args -*]
    lassign $values limit objects
    foreach clock [get_clocks -quiet $objects] {
      lappend ::clock_path_limits [get_name $clock] $limit
    }
  }
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(ROOT)/flow/constraints/$mode.sdc

# a lowered limit, to see the check fail
if {[info exists ::env(CLOCK_REPORT_LIMIT)]} {
  foreach clock [all_clocks] {
    dict set clock_path_limits [get_name $clock] $::env(CLOCK_REPORT_LIMIT)
  }
}
set_propagated_clock [all_clocks]
report_worst_slack -max

# walk each tree from its source, through buffers, inverters, gates and muxes, to the clock pins
proc tree_pins {clock} {
  set found {}
  set pending [get_property $clock sources]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending driver]
    if {[get_property $driver is_port]} {
      set port_net [[[ord::get_db_block] findBTerm [get_full_name $driver]] getNet]
      set nets [get_nets [$port_net getName]]
    } else {
      set nets [get_nets -quiet -of_objects $driver]
    }
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name] || [get_property $pin direction] ne "input"} continue
        dict set seen $name 1
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[get_property $pin is_register_clock] || [get_property $cell is_memory]} {
          lappend found [list $pin sink]
          continue
        }
        if {[string match ICG* $master] && [get_property $pin lib_pin_name] ne "CLK"} continue
        lappend found [list $pin [expr {[string match ICG* $master] ? "gate" : "cell"}]]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend found [list $output output]
          lappend pending $output
        }
      }
    }
  }
  return $found
}

set table [open $reports/clock_[string map {/ _} [file rootname $input]]_${mode}_${corner}.tsv w]
puts $table "clock\tpin\tkind\tslew_ps\tlatency_ps"
set rows {}
set failures {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set limit [expr {[dict exists $clock_path_limits $name] ? [dict get $clock_path_limits $name] : ""}]
  set latencies {}
  set macro_latencies {}
  set untimed 0
  set worst_slew 0.0
  set worst_pin ""
  set pins [tree_pins $clock]
  foreach entry $pins {
    lassign $entry pin kind
    set slew [get_property $pin slew_max]
    set latency ""
    if {$kind eq "sink"} {
      set latency [get_property $pin arrival_max_rise]
      if {$latency eq "" || abs($latency) > 1e6} {
        incr untimed
        set latency ""
      } elseif {[get_property [get_cells -of_objects $pin] is_memory]} {
        lappend macro_latencies $latency
      } else {
        lappend latencies $latency
      }
    }
    puts $table "$name\t[get_full_name $pin]\t$kind\t$slew\t$latency"
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      lappend failures [format "%s %s %.1f ps over the %s ps limit" $name [get_full_name $pin] $slew $limit]
    }
  }
  if {[llength $latencies]} {
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  } else {
    lassign {0 0 0} low high mean
  }
  set macro_range "-"
  if {[llength $macro_latencies]} {
    set macro_range [format "%.0f to %.0f" [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]]
  }
  lappend rows [list $name [llength $latencies] $untimed $low $mean $high [expr {$high - $low}] $macro_range \
    [llength $pins] $worst_slew $worst_pin [expr {$limit eq "" ? "none" : $limit}]]
}
close $table

puts "\nclock tree, mode $mode, corner $corner, $input (ps)"
puts [format "%-6s %6s %8s %8s %8s %8s %7s %12s %6s %7s %6s  %s" clock flops untimed "min lat" "mean lat" "max lat" \
  spread "sram lat" pins "slew" limit "worst slew at"]
foreach row $rows {
  lassign $row name count untimed low mean high spread macro_range pins worst_slew worst_pin limit
  puts [format "%-6s %6d %8d %8.1f %8.1f %8.1f %7.1f %12s %6d %7.1f %6s  %s" $name $count $untimed $low $mean $high \
    $spread $macro_range $pins $worst_slew $limit $worst_pin]
}
report_clock_skew -setup
if {![llength $clock_path_limits]} {
  puts "the $mode constraints set no clock-path slew limit"
}
if {[llength $failures]} {
  puts [join $failures \n]
  error "[llength $failures] clock-tree pins over the clock-path slew limit"
}
