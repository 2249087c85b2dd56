source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)
set input [expr {[info exists ::env(TRACE_DB)] ? $::env(TRACE_DB) : "6_final.odb"}]
set spef [expr {[info exists ::env(TRACE_SPEF)] ? $::env(TRACE_SPEF) : "[file rootname $input].spef"}]
set corner $::env(TRACE_CORNER)
set out [expr {[info exists ::env(TRACE_OUT)] ? $::env(TRACE_OUT) : "$build/reports"}]
set label [string map {/ _} [file rootname $input]]_$corner
file mkdir $out

# one corner a session
set tag [dict get {slow SS fast FF} $corner]
define_corners $corner
read_corner_liberty $tag
read_db [file join $build $input]
set block [ord::get_db_block]

if {$spef ne "" && [file exists [file join $build $spef]]} {
  read_spef [file join $build $spef]
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# scan_en is left free as in the flow's hold repair, so the scan inputs are timed
set ::clock_tree_built 1
read_sdc $::env(ROOT)/flow/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
report_worst_slack -min

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {!$count} {
    return 0
  }
  return [expr {($count % 2) ? [lindex $sorted [expr {$count / 2}]] :
    ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

proc spread {values} {
  if {![llength $values]} {
    return "-"
  }
  return [format "%.1f / %.1f / %.1f" [tcl::mathfunc::min {*}$values] [median $values] [tcl::mathfunc::max {*}$values]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clock trees from the ports, through every buffer, inverter and gate, to the register and sram clock pins
set parent [dict create]
set depth [dict create]
set tree_cells {}
set sinks [dict create]
foreach clock {clk hclk} {
  set root [[$block findBTerm $clock] getNet]
  dict set depth [$root getName] 0
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set level [dict get $depth [$net getName]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match ICG* [$master getName]]} {
        if {$pin ne "CLK"} continue
      } elseif {[$master isBlock] || [$master isSequential]} {
        dict set sinks [string map {\\ {}} [$inst getName]] [list $clock $net $level [$inst getName]]
        continue
      }
      set next [output_net $inst]
      if {$next ne "NULL" && [dict exists $depth [$next getName]]} continue
      lappend tree_cells [list $clock $inst [expr {$level + 1}]]
      if {$next eq "NULL"} continue
      dict set parent [$next getName] $net
      dict set depth [$next getName] [expr {$level + 1}]
      lappend pending $next
    }
  }
}

# clock-network cells, for the power groups, named as the power table names them
set cell_file [open $out/clock_cells_$label.txt w]
foreach entry $tree_cells {
  puts $cell_file [string map {\\ {}} [[lindex $entry 1] getName]]
}
close $cell_file

# tree summary
proc kind {name master} {
  foreach {pattern kind} {*_port_buffer* port clkbuf_sram_* sram delaybuf_* delay wire* wire clkload* load} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {[string match *INV* $master]} {
    return inverter
  }
  if {[string match clkbuf* $name]} {
    return tree
  }
  return other
}
foreach clock {clk hclk} {
  set levels {}
  set histogram [dict create]
  dict for {name entry} $sinks {
    lassign $entry sink_clock net level
    if {$sink_clock ne $clock || [[[$block findInst [lindex $entry 3]] getMaster] isBlock]} continue
    lappend levels $level
    dict incr histogram $level
  }
  puts [format "\n%s: %d register clock pins, levels min %d mean %.2f max %d" $clock [llength $levels] \
    [tcl::mathfunc::min {*}$levels] [expr {double([tcl::mathop::+ {*}$levels]) / [llength $levels]}] \
    [tcl::mathfunc::max {*}$levels]]
  foreach level [lsort -integer [dict keys $histogram]] {
    puts "  level $level: [dict get $histogram $level] pins"
  }
  set by_master [dict create]
  set by_kind [dict create]
  set by_level [dict create]
  foreach entry $tree_cells {
    lassign $entry cell_clock inst level
    if {$cell_clock ne $clock} continue
    set master [[$inst getMaster] getName]
    dict incr by_master $master
    dict incr by_kind [kind [$inst getName] $master]
    dict incr by_level "$level [kind [$inst getName] $master]"
  }
  puts "  cells by master: $by_master"
  puts "  cells by kind: $by_kind"
  puts "  cells by level and kind: [lsort -dictionary -index 0 [lmap {key value} $by_level {list $key $value}]]"
}

# clock path of a net, as the nets from the port down
set paths [dict create]
proc clock_path {net_name} {
  global paths parent
  if {[dict exists $paths $net_name]} {
    return [dict get $paths $net_name]
  }
  if {[dict exists $parent $net_name]} {
    set path [concat [clock_path [[dict get $parent $net_name] getName]] [list $net_name]]
  } else {
    set path [list $net_name]
  }
  dict set paths $net_name $path
  return $path
}

proc gated {path from} {
  global block
  foreach net_name [lrange $path $from end] {
    set driver [[$block findNet $net_name] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# how the clock paths of two registers part, the level of the last common net, and the pin where they part
proc relation {launch capture} {
  global sinks block
  set launch_path [clock_path [[lindex [dict get $sinks $launch] 1] getName]]
  set capture_path [clock_path [[lindex [dict get $sinks $capture] 1] getName]]
  set common 0
  while {$common < [llength $launch_path] && $common < [llength $capture_path] &&
      [lindex $launch_path $common] eq [lindex $capture_path $common]} {
    incr common
  }
  set level [expr {$common - 1}]
  set driver [[$block findNet [lindex $launch_path $level]] getFirstOutput]
  set common_pin [expr {$driver eq "NULL" ? "" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
  if {$common == 0} {
    set cause "other clock"
  } elseif {$common == [llength $launch_path] && $common == [llength $capture_path]} {
    set cause "same leaf"
  } elseif {[gated $launch_path $common] && [gated $capture_path $common]} {
    set cause "two gates"
  } elseif {[gated $launch_path $common] || [gated $capture_path $common]} {
    set cause "one gate"
  } elseif {$common == [llength $launch_path] - 1 && $common == [llength $capture_path] - 1} {
    set cause "sibling leaves"
  } else {
    set cause "higher"
  }
  return [list $cause $level $common_pin]
}

# capture clock late against launch clock early, as a hold check takes them, less the credit for the common
# path. The nominal skew takes the mean of early and late, which the symmetric derates put near the underated
# arrival.
proc skew {launch capture common_pin} {
  global sinks
  set launch_pin [get_pins [lindex [dict get $sinks $launch] 3]/CLK]
  set capture_name [lindex [dict get $sinks $capture] 3]
  set capture_pin [get_pins $capture_name/[clock_pin $capture_name]]
  set launch_early [get_property $launch_pin arrival_min_rise]
  set launch_late [get_property $launch_pin arrival_max_rise]
  set capture_early [get_property $capture_pin arrival_min_rise]
  set capture_late [get_property $capture_pin arrival_max_rise]
  set credit 0.0
  if {$common_pin ne ""} {
    set pin [get_pins $common_pin]
    set credit [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
  }
  return [list [expr {$capture_late - $launch_early - $credit}] $credit \
    [expr {($capture_late + $capture_early - $launch_late - $launch_early) / 2.0}]]
}

proc clock_pin {name} {
  global block
  set inst [$block findInst $name]
  return [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]
}

proc end_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return sram
  } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
    return scan
  } elseif {[$master isSequential] && $pin eq "D"} {
    return data
  }
  return logic
}

# hold buffer chains, from each buffer whose input is not driven by another
set hold_count 0
set chains {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr hold_count
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} continue
  set buffers 0
  set ends {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending buffer]
    incr buffers
    foreach iterm [[output_net $buffer] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match hold* [[$iterm getInst] getName]]} {
        lappend pending [$iterm getInst]
      } else {
        lappend ends $iterm
      }
    }
  }
  lappend chains [list $inst $driver $buffers $ends]
}

set table [open $out/hold_chains_$label.tsv w]
puts $table "chain\tbuffers\tend_pin\tclass\tlaunch\tcapture\tcause\tpart_level\tskew_ps\tcrpr_ps\tnominal_ps\tslack_ps\tchain_ps\tdata_ps"
set pins_by_class [dict create]
set chains_by_class [dict create]
set buffers_by_class [dict create]
set fanout_chains 0
set results {}
foreach chain $chains {
  lassign $chain first driver buffers ends
  if {[llength $ends] > 1} {
    incr fanout_chains
  }
  set classes [lsort -unique [lmap iterm $ends {end_class $iterm}]]
  set chain_class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
  dict incr chains_by_class $chain_class
  dict incr buffers_by_class $chain_class $buffers
  foreach iterm $ends {
    set class [end_class $iterm]
    dict incr pins_by_class $class
    set end_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set plain_end [string map {\\ {}} $end_name]
    set launch "-"
    set capture "-"
    set relation [list "-" "" ""]
    set skew [list "" "" ""]
    set slack ""
    set chain_delay ""
    set data_delay ""

    # the worst hold path through the end pin gives both registers and the chain's delay
    set through [expr {$class eq "logic" ? "-through" : "-to"}]
    set path_ends [find_timing_paths -path_delay min $through [get_pins $end_name] -group_path_count 1]
    if {[llength $path_ends]} {
      set path_end [lindex $path_ends 0]
      set slack [expr {[get_property $path_end slack]}]
      set start_pin [get_property $path_end startpoint]
      set end_pin [get_property $path_end endpoint]
      set launch [file dirname [get_full_name $start_pin]]
      set capture [file dirname [get_full_name $end_pin]]
      # read the path's points before any other query, which can free them
      set first_arrival ""
      foreach point [get_property $path_end points] {
        set pin_name [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {$pin_name eq "[$first getName]/A"} {
          set first_arrival $arrival
        }
        if {$pin_name eq $plain_end && $first_arrival ne ""} {
          set chain_delay [expr {$arrival - $first_arrival}]
        }
      }
      set clock_arrival 0.0
      if {[dict exists $sinks $launch]} {
        set launch_name [lindex [dict get $sinks $launch] 3]
        set clock_arrival [get_property [get_pins $launch_name/[clock_pin $launch_name]] arrival_min_rise]
      }
      if {$chain_delay ne ""} {
        set data_delay [expr {$arrival - $clock_arrival - $chain_delay}]
      }
      if {$launch eq "." || $capture eq "."} {
        set relation [list port "" ""]
      } elseif {[dict exists $sinks $launch] && [dict exists $sinks $capture]} {
        set relation [relation $launch $capture]
        set skew [skew $launch $capture [lindex $relation 2]]
      }
    }
    lassign $relation cause level
    lassign $skew skew_value credit nominal
    puts $table [join [list [$first getName] $buffers $plain_end $class $launch $capture $cause $level $skew_value $credit \
      $nominal $slack $chain_delay $data_delay] \t]
    lappend results [list $class $cause $skew_value $slack $chain_delay $data_delay $launch $capture $end_name $nominal]
  }
}
close $table

puts "\nhold buffers [$hold_count], chains [llength $chains], chains with more than one end pin $fanout_chains"
puts [format "%-8s %7s %8s %8s" class chains buffers pins]
foreach class {scan sram data logic mixed} {
  set chain_count [expr {[dict exists $chains_by_class $class] ? [dict get $chains_by_class $class] : 0}]
  set buffer_count [expr {[dict exists $buffers_by_class $class] ? [dict get $buffers_by_class $class] : 0}]
  set pin_count [expr {[dict exists $pins_by_class $class] ? [dict get $pins_by_class $class] : 0}]
  puts [format "%-8s %7d %8d %8d" $class $chain_count $buffer_count $pin_count]
}

# causes by end pin class. The slack without buffers takes the chain's delay off the slack, and ignores the
# change of load on the launching pin.
puts "\nclass  cause            pins  skew min / median / max (ps)  nominal skew         slack                chain delay          data delay           slack without buffers, below 0"
foreach class {scan data logic sram} {
  foreach cause {"same leaf" "sibling leaves" "higher" "one gate" "two gates" "other clock" "port" "-"} {
    set skews {}
    set nominals {}
    set slacks {}
    set chain_delays {}
    set data_delays {}
    set bare {}
    set negative 0
    set count 0
    foreach result $results {
      lassign $result result_class result_cause skew slack chain_delay data_delay launch capture end_name nominal
      if {$result_class ne $class || $result_cause ne $cause} continue
      incr count
      foreach {list value} [list skews $skew nominals $nominal slacks $slack chain_delays $chain_delay data_delays $data_delay] {
        if {$value ne ""} {
          lappend $list $value
        }
      }
      if {$slack ne "" && $chain_delay ne ""} {
        lappend bare [expr {$slack - $chain_delay}]
        if {$slack < $chain_delay} {
          incr negative
        }
      }
    }
    if {!$count} continue
    puts [format "%-6s %-14s %6d  %-20s  %-20s  %-20s  %-20s  %-20s  %-20s %d" $class $cause $count [spread $skews] \
      [spread $nominals] [spread $slacks] [spread $chain_delays] [spread $data_delays] [spread $bare] $negative]
  }
}

# the timer's own report of one scan hop, against the skew and credit above
foreach result $results {
  lassign $result class cause skew_value
  if {$class eq "scan" && $cause eq "higher"} {
    puts "\nscan hop [lindex $result 8], skew [format %.1f $skew_value] ps"
    report_checks -path_delay min -to [get_pins [lindex $result 8]] -format full_clock_expanded -digits 1
    break
  }
}

# part levels of the scan hops that part higher in the tree
set part_levels [dict create]
foreach line [lrange [split [string trim [exec cat $out/hold_chains_$label.tsv]] \n] 1 end] {
  lassign [split $line \t] chain buffers end_name class launch capture cause level
  if {$class eq "scan"} {
    dict incr part_levels "$cause $level"
  }
}
puts "scan hops by cause and level of the last common net:"
foreach key [lsort -dictionary [dict keys $part_levels]] {
  puts "  $key: [dict get $part_levels $key]"
}

# srams against the registers that launch into them
puts "\nsram clock arrival against its launching registers (early launch, ps)"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set sram_arrival [get_property [get_pins $name/clk] arrival_max_rise]
  set launches {}
  foreach result $results {
    lassign $result class cause skew slack chain_delay data_delay launch capture
    if {$class eq "sram" && $capture eq [string map {\\ {}} $name] && [dict exists $sinks $launch]} {
      lappend launches [get_property [get_pins [lindex [dict get $sinks $launch] 3]/CLK] arrival_min_rise]
    }
  }
  puts [format "%-48s sram %6.1f  launch %s  pins %d" $name $sram_arrival [spread $launches] [llength $launches]]
}

# one deep clock path, stage by stage
set deepest ""
set deepest_level 0
dict for {name entry} $sinks {
  lassign $entry clock net level
  if {$clock eq "clk" && $level > $deepest_level && ![[[$block findInst [lindex $entry 3]] getMaster] isBlock]} {
    set deepest [lindex $entry 3]
    set deepest_level $level
  }
}
puts "\ndeepest register $deepest, level $deepest_level"
report_checks -path_delay max -to [get_pins $deepest/D] \
  -format full_clock_expanded -digits 1
