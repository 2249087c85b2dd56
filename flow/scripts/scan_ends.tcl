# the first and last flop of each compute chain are port registers, and sign-off holds every port register
# within 5% of the period of the mean arrival of all of them. Stitching by location cannot see the tree, so
# once it stands an end flop far from that mean is replaced by a flop whose arrival is
# close to it, and the nearest such flop of the chain, wherever it lies, takes the end's place. Only scan
# inputs change, and every link that moves is a direct QN to SI connection.
set end_tolerance 15.0
set end_target 10.0

proc clock_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc scan_pin {inst} {
  return [$inst findITerm SI]
}

proc output_net {inst} {
  return [[$inst findITerm QN] getNet]
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# the SI pins that a net reaches, directly or through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[scan_loads [buffer_output $inst]]
    }
  }
  return $found
}

proc trace_chain {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set heads [scan_loads $net]
  if {[llength $heads] != 1} {
    error "$port reaches [llength $heads] scan inputs"
  }
  set chain $heads
  set current [lindex $heads 0]
  while 1 {
    set next [scan_loads [output_net $current]]
    if {![llength $next]} break
    if {[llength $next] > 1} {
      error "[$current getName] drives [llength $next] scan inputs"
    }
    set current [lindex $next 0]
    lappend chain $current
  }
  return $chain
}

# where the chain's last QN leaves for scan_out: the port itself or the input of the first buffer to it
proc tail_pin {port last} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  set pin [list bterm $bterm]
  while {$net ne [output_net $last]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "$port is not driven from [$last getName]"
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [list iterm $iterm]
        set net [$iterm getNet]
      }
    }
  }
  return $pin
}

proc direct {chain index} {
  if {$index == 0 || $index >= [llength $chain]} {
    return 1
  }
  return [expr {[[scan_pin [lindex $chain $index]] getNet] eq [output_net [lindex $chain [expr {$index - 1}]]]}]
}

proc movable {inst} {
  return [expr {![string match *sync* [$inst getName]] && ![string match *meta* [$inst getName]]}]
}

proc pick_end {chain end mean target} {
  lassign [$end getLocation] end_x end_y
  set best ""
  set fallback ""
  for {set k 1} {$k < [llength $chain] - 1} {incr k} {
    set candidate [lindex $chain $k]
    set arrival [clock_arrival $candidate]
    if {$arrival eq "" || ![movable $candidate] || ![movable [lindex $chain [expr {$k - 1}]]]} continue
    if {![direct $chain $k] || ![direct $chain [expr {$k + 1}]]} continue
    set deviation [expr {abs($arrival - $mean)}]
    lassign [$candidate getLocation] x y
    set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
    if {$deviation < $target && ($best eq "" || $distance < [lindex $best 2])} {
      set best [list $k $arrival $distance]
    }
    if {$fallback eq "" || $deviation < abs([lindex $fallback 1] - $mean)} {
      set fallback [list $k $arrival $distance]
    }
  }
  return [expr {$best ne "" ? $best : $fallback}]
}

# reference: the registers of the sample interfaces
set sample_registers [concat \
  [get_fanout -from [get_ports {tx_* obs_* cap_trigger}] -endpoints_only -only_cells -flat] \
  [get_fanin -to [get_ports {pd_*}] -startpoints_only -only_cells -flat]]
set arrivals {}
foreach cell $sample_registers {
  set arrival [clock_arrival [sta::sta_to_db_inst $cell]]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "scan ends: mean arrival of %d sample registers %.1f ps" [llength $arrivals] $mean]

for {set index 0} {$index < $compute_chains} {incr index} {
  set chain [trace_chain "scan_in\[$index\]"]
  set length [llength $chain]

  # head
  set head [lindex $chain 0]
  set deviation [expr {[clock_arrival $head] - $mean}]
  if {abs($deviation) > $end_tolerance} {
    set best [pick_end $chain $head $mean $end_target]
    if {$best ne "" && abs([lindex $best 1] - $mean) < abs($deviation)} {
      lassign $best k arrival distance
      set moved [lindex $chain $k]
      set port_net [[scan_pin $head] getNet]
      set before [output_net [lindex $chain [expr {$k - 1}]]]
      [scan_pin [lindex $chain [expr {$k + 1}]]] connect $before
      [scan_pin $head] connect [output_net $moved]
      [scan_pin $moved] connect $port_net
      puts [format "chain %d head: %s (%+.1f ps, %.0f um away) for %s (%+.1f ps)" $index [$moved getName] \
        [expr {$arrival - $mean}] [expr {double($distance) / [$block getDbUnitsPerMicron]}] [$head getName] $deviation]
      set chain [trace_chain "scan_in\[$index\]"]
    }
  }

  # tail
  set last [lindex $chain end]
  set deviation [expr {[clock_arrival $last] - $mean}]
  if {abs($deviation) > $end_tolerance} {
    set best [pick_end $chain $last $mean $end_target]
    if {$best ne "" && abs([lindex $best 1] - $mean) < abs($deviation)} {
      lassign $best j arrival distance
      set moved [lindex $chain $j]
      lassign [tail_pin "scan_out\[$index\]" $last] kind out
      [scan_pin [lindex $chain [expr {$j + 1}]]] connect [output_net [lindex $chain [expr {$j - 1}]]]
      [scan_pin $moved] connect [output_net $last]
      if {$kind eq "bterm"} {
        $out disconnect
      }
      $out connect [output_net $moved]
      puts [format "chain %d tail: %s (%+.1f ps, %.0f um away) for %s (%+.1f ps)" $index [$moved getName] \
        [expr {$arrival - $mean}] [expr {double($distance) / [$block getDbUnitsPerMicron]}] [$last getName] $deviation]
      set chain [trace_chain "scan_in\[$index\]"]
    }
  }

  set head [lindex $chain 0]
  set last [lindex $chain end]
  if {[llength $chain] != $length} {
    error "chain $index has [llength $chain] flops after its ends moved, $length before"
  }
  tail_pin "scan_out\[$index\]" $last
  puts [format "chain %d: %d flops, head %+.1f ps, tail %+.1f ps" $index $length \
    [expr {[clock_arrival $head] - $mean}] [expr {[clock_arrival $last] - $mean}]]
}
