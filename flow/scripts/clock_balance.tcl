source [file join [file dirname [info script]] clock_split.tcl]

set balance_tolerance 10.0
set gate_move_sinks 400
set outlier_distance 40.0

proc clock_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# registers below a clock net, through buffers and clock gates
proc registers_below {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [clock_loads $current] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      } elseif {[string match ICG* [$master getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential]} {
        lappend registers $inst
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $registers
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  return [pin_arrival [$driver getInst] [[$driver getMTerm] getName]]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# a buffer beside the driver of a tree net, so that the long wire to a far pin hangs on a buffer of its
# own and not on the tree net
proc feed_buffer {name source pin} {
  global block clock_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [[[$source getFirstOutput] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# a tree net whose loads see more slew at SS than the tree is built to is split: some of its loads move to a
# copy of its driver (clock_split.tcl). A stronger driver alone would slow the net above it. A net with a single
# buffer as its load, such as that of a clock gate to the root of its tree, has that buffer moved beside its
# driver instead, so that the long wire hangs on the buffer, and a clock gate takes a stronger size. The aim is
# 8 ps under the clock-path limit (implementation manual, Clock tree plan), and the rounds go on until no net is
# over.
set tree_slew 55.0
set split_beside 0
# The rounds time leaf nets on the wire resistance measured on extracted, routed trees (implementation manual,
# Clock tree plan): leaf nets route on m2 and m3 with a via at every register and read 73 ohm/um there (80 in
# nine leaves of ten), against the 32 ohm/um that the platform's estimate gives them, while their wire
# capacitance matched the estimate. Leaf nets are signal nets to the estimate and to the router, so the signal
# resistance is raised while the rounds run, and the platform's values come back after them. Nets between
# buffers keep the m5 estimate: timed at the 28 ohm/um measured on them, the long nets at the root read up to
# 150 ps, which their routes on m6 and m7 do not reach, and the splits that followed overloaded the root.
set tree_leaf_resistance 0.080
proc estimate_tree_wires {} {
  global tree_leaf_resistance
  set_wire_rc -signal -resistance $tree_leaf_resistance -capacitance 1.73323E-01
  estimate_parasitics -placement
}
proc estimate_platform_wires {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set split 0
proc split_slow_nets {} {
  global block tree_slew split dbu
  set moved 0
  set before $split
  estimate_tree_wires
  foreach round {1 2 3 4 5 6} {
    set changed 0
    set left 0
    foreach inst [$block getInsts] {
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        set out Y
      } elseif {[string match ICG* $master_name]} {
        set out GCLK
      } else {
        continue
      }
      set output [[$inst findITerm $out] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
      set loads [clock_loads $output]
      set worst 0.0
      foreach pin [get_pins -of_objects [get_nets [$output getName]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= $tree_slew} continue
      if {[llength $loads] == 1} {
        set load [[lindex $loads 0] getInst]
        if {[string match BUF* [[$load getMaster] getName]] && [distance $load $inst] > 2 * $dbu} {
          lassign [$inst getLocation] x y
          $load setLocation $x $y
          incr moved
          incr changed
          continue
        }
      }
      # a clock gate's output is weak, so a gate over the aim takes the next drive strength of its flavour,
      # whatever its load
      if {$out eq "GCLK"} {
        set sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
        set index [lsearch $sizes $master_name]
        if {$index >= 0 && $index < [llength $sizes] - 1} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
          incr moved
          incr changed
          continue
        }
      }
      if {$out ne "Y" || [llength $loads] < 2} {
        puts "tree net [$output getName] of [$inst getName]: [format %.1f $worst] ps at SS, not split"
        incr left
        continue
      }
      lassign [$inst getLocation] driver_x driver_y
      set far [far_loads $inst $loads]
      set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$split]
      set net [odb::dbNet_create $block clknet_split_$split]
      $net setSigType CLOCK
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      [$copy findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $net
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      # a copy that takes the farthest of two or three loads sits halfway to it, so that the long wire is cut in
      # two. Any other copy sits among its loads, unless the net above is a clock gate's output or a net of fewer
      # than four loads, where a long wire to the copy would stay: there it stays beside its twin.
      # Once the branches are balanced (split_beside), the copy of a net between buffers stays beside its twin
      # too, since a copy among its loads lengthens the path to them: after the sram feeds of full-5, two such
      # copies on the root's nets delayed the u_regressor branch by about 20 ps.
      set parent [[$inst findITerm A] getNet]
      set parent_driver [$parent getFirstOutput]
      set leaf 0
      foreach iterm $far {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          set leaf 1
        }
      }
      if {[llength $loads] < 4} {
        lassign [[[lindex $far 0] getInst] getLocation] x y
        $copy setLocation [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
      } elseif {($::split_beside && !$leaf) || ($parent_driver ne "NULL" && ([string match ICG* [[[$parent_driver getInst] getMaster] getName]] ||
          [llength [clock_loads $parent]] < 4))} {
        $copy setLocation $driver_x $driver_y
      } else {
        $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
      }
      $copy setPlacementStatus PLACED
      incr split
      incr changed
    }
    estimate_parasitics -placement
    if {!$changed} break
  }
  estimate_platform_wires
  return "[expr {$split - $before}] nets split, $moved buffers moved or gates resized, $left nets left over"
}
puts "tree nets over $tree_slew ps at SS: [split_slow_nets]"

# the root net: the first net after the port buffers that branches
set root [[$block findBTerm clk] getNet]
while {[llength [clock_loads $root]] == 1} {
  set root [[[[lindex [clock_loads $root] 0] getInst] findITerm Y] getNet]
}

# leaf nets by their clock gate, or by the root for the ungated tree
set leaves [dict create]
set nets [list [list $root root]]
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net owner
  set has_registers 0
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend nets [list [[$inst findITerm GCLK] getNet] [$inst getName]]
    } elseif {[$master isSequential]} {
      set has_registers 1
    } elseif {[string match BUF* [$master getName]]} {
      lappend nets [list [[$inst findITerm Y] getNet] $owner]
    }
  }
  if {$has_registers && [string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    dict lappend leaves $owner $net
  }
}

# a register far from its leaf buffer moves to the nearest leaf buffer of the same gate. The builder's
# clusters can take in a few registers 100 um away, whose clock pins then see the worst slew of the tree.
set moved 0
set limit [expr {$outlier_distance * $dbu}]
dict for {owner nets} $leaves {
  foreach net $nets {
    set buffer [[$net getFirstOutput] getInst]
    foreach iterm [clock_loads $net] {
      set register [$iterm getInst]
      if {![[$register getMaster] isSequential] || [distance $register $buffer] <= $limit} continue
      set best $net
      set best_distance [distance $register $buffer]
      foreach other $nets {
        set candidate [[$other getFirstOutput] getInst]
        if {[distance $register $candidate] < $best_distance} {
          set best $other
          set best_distance [distance $register $candidate]
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
}
puts "registers moved to a nearer leaf buffer: $moved"
estimate_parasitics -placement

# arrivals once; a move or a trim shifts every register below it by the change at its input
set registers [registers_below $root]
set arrival [dict create]
foreach register $registers {
  dict set arrival $register [pin_arrival $register CLK]
}
proc mean_arrival {group} {
  global arrival
  set sum 0.0
  foreach register $group {
    set sum [expr {$sum + [dict get $arrival $register]}]
  }
  return [expr {$sum / [llength $group]}]
}
proc shift_arrival {group delta} {
  global arrival
  foreach register $group {
    dict set arrival $register [expr {[dict get $arrival $register] + $delta}]
  }
}
set start_mean [mean_arrival $registers]

# the reference: the deepest gated tree, with its gate on the root net
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set reference 0.0
set gate_feeds 0
set feed_delay 25.0
set root_arrival [net_arrival $root]
foreach gate $gates {
  set group [registers_below [[$gate findITerm GCLK] getNet]]
  dict set gated $gate $group
  set mean [expr {[mean_arrival $group] - ([pin_arrival $gate CLK] - $root_arrival) + $feed_delay}]
  if {$mean > $reference} {
    set reference $mean
    set reference_gate $gate
  }
}
puts [format "deepest gated tree: %s, %.1f ps mean with its gate on the root net" [$reference_gate getName] $reference]

# large gated trees: the gate moves up its own path, behind a buffer of its own, to the highest net that keeps
# the mean at the reference. Each trial is timed on the estimate with the feed buffer in place: the feed buffer
# sits beside the net's driver and the gate stays where it is, so the wire between them and its slew at the gate
# come on top of the buffer's delay. Predicted from the arrivals alone, the u_regressor gate went to a net where
# its registers were to arrive at about 332 ps and arrived at 370 to 394 ps (runs full-4 and full-5). The
# deepest tree moves first, to the highest net that keeps it at the reference, and the mean that its registers
# reach becomes the reference; every other gate goes to the net of its path where its mean comes nearest that.
proc group_mean {group} {
  set sum 0.0
  foreach register $group {
    set sum [expr {$sum + [pin_arrival $register CLK]}]
  }
  return [expr {$sum / [llength $group]}]
}
set move_order [list $reference_gate]
foreach gate $gates {
  if {$gate ne $reference_gate} {
    lappend move_order $gate
  }
}
foreach gate $move_order {
  set group [dict get $gated $gate]
  if {[llength $group] < $gate_move_sinks} continue
  set pin [$gate findITerm CLK]
  set old [$pin getNet]
  set path [list $old]
  set net $old
  while {$net ne $root} {
    set net [[[$net getFirstOutput] getInst] findITerm A]
    set net [$net getNet]
    set path [linsert $path 0 $net]
  }
  set before [mean_arrival $group]
  # every net above the gate's own is tried, and the gate goes where its registers come nearest the reference
  set best ""
  foreach net $path {
    if {$net eq $old} break
    set buffer [feed_buffer clkbuf_gate_trial $net $pin]
    estimate_parasitics -placement
    set after [group_mean $group]
    if {$gate eq $reference_gate} {
      set miss [expr {$after >= $reference - $balance_tolerance ? 0.0 : 1e9}]
    } else {
      set miss [expr {abs($after - $reference)}]
    }
    puts [format "  %s on %s: mean %.1f ps" [$gate getName] [$net getName] $after]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $net $miss $after]
    }
    set feed_net [[$buffer findITerm Y] getNet]
    $pin disconnect
    $pin connect $old
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $feed_net
    if {$gate eq $reference_gate && $miss == 0.0} break
  }
  if {$best ne "" && [lindex $best 1] < abs($before - $reference)} {
    lassign $best net miss after
    feed_buffer clkbuf_gate_[incr gate_feeds] $net $pin
    shift_arrival $group [expr {$after - $before}]
    puts [format "%s (%d registers) moved from %s to %s, mean %.1f to %.1f ps" [$gate getName] [llength $group] \
      [$old getName] [$net getName] $before $after]
    if {$gate eq $reference_gate} {
      set reference $after
    }
  }
}

# buffers left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {![llength [clock_loads $net]] && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
    }
  }
}

# the reference as built
estimate_parasitics -placement
foreach register $registers {
  dict set arrival $register [pin_arrival $register CLK]
}
set reference [mean_arrival [dict get $gated $reference_gate]]
puts [format "reference after the moves: %.1f ps" $reference]

# delay chains that the builder added to match the old deepest tree lose buffers from their head while
# the registers behind them stay at the reference. The srams' feeds load the ungated tree afterwards, so the
# tree stage trims once more once they are in.
proc trim_delay_chains {} {
  global block registers arrival reference balance_tolerance
  estimate_parasitics -placement
  foreach register $registers {
    dict set arrival $register [pin_arrival $register CLK]
  }
  set heads {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match delaybuf* [[$driver getInst] getName]]} continue
    lappend heads [list $inst [pin_arrival $inst A]]
  }
  set trimmed 0
  foreach entry [lsort -real -index 1 $heads] {
    set inst [lindex $entry 0]
    while {$inst ne ""} {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      set group [registers_below $output]
      set step [expr {[pin_arrival $inst Y] - [pin_arrival $inst A]}]
      if {[mean_arrival $group] - $step < $reference - $balance_tolerance} break
      set next ""
      foreach iterm [clock_loads $output] {
        if {[string match delaybuf* [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
        $iterm disconnect
        $iterm connect $input
      }
      shift_arrival $group [expr {-$step}]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr trimmed
      set inst $next
    }
  }
  estimate_parasitics -placement
  foreach register $registers {
    dict set arrival $register [pin_arrival $register CLK]
  }
  return $trimmed
}
set start_trimmed [trim_delay_chains]
puts [format "delay buffers removed: %d, mean register arrival %.1f ps before, %.1f ps after" $start_trimmed \
  $start_mean [mean_arrival $registers]]
