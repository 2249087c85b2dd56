set scan_margin 10.0
set repair_rounds 3
set start_time [clock seconds]

# scan flops by clock
set domain [dict create]
foreach clock {clk hclk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] eq "NULL"} continue
    if {[dict exists $domain $inst]} {
      error "[$inst getName] is clocked by both clocks"
    }
    dict set domain $inst $clock
  }
}

# clock trees, walked from each port through buffers, inverters and clock gates
set parent [dict create]
set children [dict create]
set sinks [dict create]
set gate [dict create]
set leaf_of [dict create]
foreach clock {clk hclk} {
  set root [[$block findBTerm $clock] getNet]
  dict set parent $root ""
  dict set gate $root ""
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output ""
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        set below [dict get $gate $net]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
        set below $inst
      } elseif {[dict exists $domain $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict lappend sinks $net $inst
        dict set leaf_of $inst $net
      }
      if {$output ne "" && $output ne "NULL" && ![dict exists $parent $output]} {
        dict set parent $output $net
        dict set gate $output $below
        dict lappend children $net $output
        lappend nets $output
      }
    }
  }
}
foreach inst [dict keys $domain] {
  if {![dict exists $leaf_of $inst]} {
    error "[$inst getName] is reached by no clock tree"
  }
}

# clock arrivals: early at ff and late at ss, as nominal delays with the derates of the constraints taken out
set early_derate 0.95
set late_derate 1.05
proc arrivals {pin} {
  global early_derate late_derate
  return [list [expr {[get_property $pin arrival_min_rise] / $early_derate}] \
    [expr {[get_property $pin arrival_max_rise] / $late_derate}]]
}
set arrival [dict create]
dict for {net up} $parent {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    dict set arrival $net {0.0 0.0}
  } else {
    dict set arrival $net [arrivals [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
  }
}
dict for {inst clock} $domain {
  dict set arrival $inst [arrivals [get_pins "[$inst getName]/CLK"]]
}
set leaf_arrival [dict create]
dict for {net flops} $sinks {
  set fast 0.0
  set slow 0.0
  foreach inst $flops {
    lassign [dict get $arrival $inst] f s
    set fast [expr {$fast + $f}]
    set slow [expr {$slow + $s}]
  }
  dict set leaf_arrival $net [list [expr {$fast / [llength $flops]}] [expr {$slow / [llength $flops]}]]
}

# the deepest net that two leaves share
proc common {a b} {
  global parent
  set above {}
  for {set net $a} {$net ne ""} {set net [dict get $parent $net]} {
    dict set above $net 1
  }
  for {set net $b} {$net ne ""} {set net [dict get $parent $net]} {
    if {[dict exists $above $net]} {
      return $net
    }
  }
  return ""
}

# hold slack estimate of a hop at ff and ss: the launch clock early, the capture clock late, the pessimism of
# the shared path given back, and an offset for clock-to-output, hold time and uncertainty
proc estimate {launch capture shared} {
  global early_derate late_derate offset
  set slacks {}
  foreach a $launch b $capture c $shared o $offset {
    lappend slacks [expr {$early_derate * $a - $late_derate * $b + ($late_derate - $early_derate) * $c + $o}]
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# hold slack of every scan input at ff and at ss, as the timer reports it
proc scan_slacks {} {
  set pins [get_pins -hierarchical */SI]
  set slacks [dict create]
  foreach scene {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -to $pins -group_path_count 1000000 \
        -endpoint_path_count 1] {
      dict lappend slacks [sta::sta_to_db_inst [[$path pin] instance]] [sta::time_sta_ui [$path slack]]
    }
  }
  return $slacks
}

# offsets from the present chains, on the hops that go straight from one flop to the next
set before [scan_slacks]
set residuals {{} {}}
dict for {inst slacks} $before {
  if {[llength $slacks] != 2} continue
  set driver [[[$inst findITerm SI] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set launch [$driver getInst]
  if {![dict exists $domain $launch]} continue
  set a [dict get $leaf_of $launch]
  set b [dict get $leaf_of $inst]
  set shared [dict get $arrival [common $a $b]]
  set index 0
  foreach slack $slacks a_time [dict get $arrival $launch] b_time [dict get $arrival $inst] c_time $shared {
    set model [expr {$early_derate * $a_time - $late_derate * $b_time + ($late_derate - $early_derate) * $c_time}]
    lset residuals $index end+1 [expr {$slack - $model}]
    incr index
  }
}
set offset {}
foreach values $residuals {
  lappend offset [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
}
puts [format "scan order: estimate offsets %.1f ps at ff, %.1f ps at ss" {*}$offset]

proc permutations {values} {
  if {[llength $values] < 2} {
    return [list $values]
  }
  set result {}
  foreach value $values {
    foreach rest [permutations [lsearch -all -inline -not -exact $values $value]] {
      lappend result [list $value {*}$rest]
    }
  }
  return $result
}

# depth-first order of the leaves. Siblings are arranged so that each hop between them goes from a later
# leaf to an earlier one, and the subtree begins early and ends late for the hops of its parent.
proc arrange {net} {
  global children sinks leaf_arrival arrival scan_margin
  set items {}
  if {[dict exists $sinks $net]} {
    lappend items [list $net]
  }
  if {[dict exists $children $net]} {
    foreach child [dict get $children $net] {
      set leaves [arrange $child]
      if {[llength $leaves]} {
        lappend items $leaves
      }
    }
  }
  if {[llength $items] < 2} {
    return [lindex $items 0]
  }
  set shared [dict get $arrival $net]
  set count [llength $items]
  set hop [dict create]
  for {set i 0} {$i < $count} {incr i} {
    for {set j 0} {$j < $count} {incr j} {
      if {$i == $j} continue
      set slack [estimate [dict get $leaf_arrival [lindex $items $i end]] \
        [dict get $leaf_arrival [lindex $items $j 0]] $shared]
      dict set hop $i $j [expr {min($slack, $scan_margin + 5.0)}]
    }
  }
  set indices {}
  for {set i 0} {$i < $count} {incr i} {
    lappend indices $i
  }

  # every order of a few siblings, or else a greedy walk from each sibling in turn
  if {$count <= 6} {
    set orders [permutations $indices]
  } else {
    set orders {}
    foreach first $indices {
      set order [list $first]
      set left [lsearch -all -inline -not -exact $indices $first]
      while {[llength $left]} {
        set next [lindex $left 0]
        foreach j $left {
          if {[dict get $hop [lindex $order end] $j] > [dict get $hop [lindex $order end] $next]} {
            set next $j
          }
        }
        lappend order $next
        set left [lsearch -all -inline -not -exact $left $next]
      }
      lappend orders $order
    }
  }
  set best ""
  set best_score ""
  foreach order $orders {
    set worst inf
    foreach i [lrange $order 0 end-1] j [lrange $order 1 end] {
      set worst [expr {min($worst, [dict get $hop $i $j])}]
    }
    set spread [expr {[lindex [dict get $leaf_arrival [lindex $items [lindex $order end] end]] 0] -
      [lindex [dict get $leaf_arrival [lindex $items [lindex $order 0] 0]] 0]}]
    lassign $best_score best_worst best_spread
    if {$best eq "" || $worst > $best_worst || ($worst == $best_worst && $spread > $best_spread)} {
      set best $order
      set best_score [list $worst $spread]
    }
  }
  set leaves {}
  foreach i $best {
    lappend leaves {*}[lindex $items $i]
  }
  return $leaves
}

# a synchroniser's first stage is always followed by its second, so no chain ends on it
proc follower {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "D" && [$load findITerm SI] ne "NULL"} {
        return $load
      }
      if {([string match BUF* $master] || [string match INV* $master]) && [$iterm isInputSignal]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  error "synchroniser stage [$inst getName] drives no flop"
}
set second_of [dict create]
set seconds [dict create]
foreach inst [dict keys $domain] {
  if {[regexp {(^|\.)meta(\[[0-9]+\])?(\$.*)?$} [$inst getName]]} {
    set second [follower $inst]
    dict set second_of $inst $second
    dict set seconds $second 1
  }
}

# flops of each leaf by nearest neighbour, from the flop closest to where the last leaf ended
set units {clk {} hclk {}}
foreach clock {clk hclk} {
  set x ""
  foreach leaf [arrange [[$block findBTerm $clock] getNet]] {
    set left {}
    foreach inst [dict get $sinks $leaf] {
      if {[dict exists $seconds $inst]} continue
      set unit [list $inst]
      if {[dict exists $second_of $inst]} {
        lappend unit [dict get $second_of $inst]
      }
      lappend left $unit
    }
    if {![llength $left]} continue
    if {$x eq ""} {
      lassign [[lindex $left 0 0] getLocation] x y
    }
    while {[llength $left]} {
      set nearest ""
      set nearest_distance inf
      set index 0
      foreach unit $left {
        lassign [[lindex $unit 0] getLocation] ux uy
        set distance [expr {abs($ux - $x) + abs($uy - $y)}]
        if {$distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      set unit [lindex $left $nearest]
      set left [lreplace $left $nearest $nearest]
      dict lappend units $clock $unit
      lassign [[lindex $unit end] getLocation] x y
    }
  }
}

# chains of balanced length, cut between units
set total 0
foreach unit [dict get $units clk] {
  incr total [llength $unit]
}
set chains {}
set chain {}
set count 0
foreach unit [dict get $units clk] {
  lappend chain {*}$unit
  incr count [llength $unit]
  if {$count >= ([llength $chains] + 1) * $total / $compute_chains && [llength $chains] < $compute_chains - 1} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain
set chain {}
foreach unit [dict get $units hclk] {
  lappend chain {*}$unit
}
lappend chains $chain

# the first and last flop of a compute chain are port registers, which scan_ends.tcl brings near the mean
# arrival of the sample registers with a flop of the same chain. A chain that lies wholly on early branches
# has no such flop, so it takes its two ends from the nearest chains that have them.
set end_tolerance 15.0
set end_target 10.0
set sample_registers [concat \
  [get_fanout -from [get_ports {tx_* obs_* cap_trigger}] -endpoints_only -only_cells -flat] \
  [get_fanin -to [get_ports {pd_*}] -startpoints_only -only_cells -flat]]
set sum 0.0
set count 0
foreach cell $sample_registers {
  set pin [get_pins -quiet "[get_full_name $cell]/CLK"]
  if {$pin eq ""} continue
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set mean [expr {$sum / $count}]
set near [dict create]
set close [dict create]
dict for {inst clock} $domain {
  if {$clock ne "clk" || [dict exists $second_of $inst] || [dict exists $seconds $inst]} continue
  set deviation [expr {abs([get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise] - $mean)}]
  if {$deviation < $end_target} {
    dict set near $inst 1
  }
  if {$deviation < $end_tolerance} {
    dict set close $inst 1
  }
}
for {set index 0} {$index < $compute_chains} {incr index} {
  set chain [lindex $chains $index]
  set found 0
  foreach inst [lrange $chain 1 end-1] {
    if {[dict exists $close $inst]} {
      set found 1
      break
    }
  }
  if {$found} continue
  foreach end {0 end} {
    lassign [[lindex $chain $end] getLocation] x y
    set best ""
    for {set other 0} {$other < $compute_chains} {incr other} {
      if {$other == $index} continue
      set position 0
      foreach inst [lindex $chains $other] {
        if {$position > 0 && $position < [llength [lindex $chains $other]] - 1 && [dict exists $near $inst]} {
          lassign [$inst getLocation] ux uy
          set distance [expr {abs($ux - $x) + abs($uy - $y)}]
          if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $other $position $distance]
          }
        }
        incr position
      }
    }
    if {$best eq ""} {
      error "no flop near the mean arrival of the port registers for the ends of chain $index"
    }
    lassign $best other position
    set moved [lindex $chains $other $position]
    lset chains $other [lreplace [lindex $chains $other] $position $position]
    if {$end eq "0"} {
      set chain [linsert $chain 0 $moved]
    } else {
      lappend chain $moved
    }
  }
  lset chains $index $chain
  puts [format "scan order: chain %d takes its ends %s and %s from other chains" $index \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# chain ends: the net that scan_in reaches through its port buffers, and the pin where the chain leaves for scan_out
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
set heads {}
set tails {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set nets [list [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set head ""
  while {[llength $nets] && $head eq ""} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set head $net
      } elseif {[is_buffer [$iterm getInst]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  if {$head eq ""} {
    error "scan_in\[$index\] reaches no scan input"
  }
  lappend heads $head

  set bterm [$block findBTerm "scan_out\[$index\]"]
  set pin [list bterm $bterm]
  set driver [[$bterm getNet] getFirstOutput]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    set pin [list iterm $input]
    set driver [[$input getNet] getFirstOutput]
  }
  lappend tails $pin
}

# buffers in front of scan inputs, which the new order may leave driving nothing
set old_buffers [dict create]
dict for {inst clock} $domain {
  set driver [[[$inst findITerm SI] getNet] getFirstOutput]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]] && [$driver getNet] ni $heads} {
    dict set old_buffers [$driver getInst] 1
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
}

proc stitch {chains} {
  global heads tails
  foreach chain $chains head $heads tail $tails {
    set previous $head
    foreach inst $chain {
      set si [$inst findITerm SI]
      if {[$si getNet] ne $previous} {
        $si connect $previous
      }
      set previous [[$inst findITerm QN] getNet]
    }
    lassign $tail kind pin
    if {[$pin getNet] ne $previous} {
      if {$kind eq "bterm"} {
        $pin disconnect
      }
      $pin connect $previous
    }
  }
}
stitch $chains

set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach buffer [dict keys $old_buffers] {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} continue
    dict unset old_buffers $buffer
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set changed 1
  }
}
puts "scan order: $removed buffers removed"
estimate_parasitics -placement

# a hop short of the margin between two leaves tries other pairs of a last flop for the leaf before it and a
# first flop for the leaf after it, best estimate first. The timer judges each try on the flops of the two leaves,
# and a try that leaves them worse is undone.
proc hop_estimate {launch capture} {
  global arrival leaf_of
  set shared [common [dict get $leaf_of $launch] [dict get $leaf_of $capture]]
  return [estimate [dict get $arrival $launch] [dict get $arrival $capture] [dict get $arrival $shared]]
}

proc region_slack {chain first last slacks} {
  global scan_margin
  set count 0
  set worst inf
  foreach inst [lrange $chain $first $last] {
    set slack [tcl::mathfunc::min {*}[dict get $slacks $inst]]
    set worst [expr {min($worst, $slack)}]
    if {$slack < $scan_margin} {
      incr count
    }
  }
  return [list $count $worst]
}

set slacks [scan_slacks]
set attempts [dict create]
set kept 0
for {set round 0} {$round < $repair_rounds} {incr round} {
  set changes {}
  set trial {}
  set index 0
  foreach chain $chains {
    set busy 0
    for {set k 1} {$k < [llength $chain]} {incr k} {
      set capture [lindex $chain $k]
      set launch [lindex $chain [expr {$k - 1}]]
      set launch_leaf [dict get $leaf_of $launch]
      set capture_leaf [dict get $leaf_of $capture]
      if {$launch_leaf eq $capture_leaf || [dict exists $second_of $launch]} continue
      if {[tcl::mathfunc::min {*}[dict get $slacks $capture]] >= $scan_margin} continue
      set first [expr {$k - 1}]
      while {$first > 1 && [dict get $leaf_of [lindex $chain [expr {$first - 1}]]] eq $launch_leaf} {
        incr first -1
      }
      set last $k
      while {$last < [llength $chain] - 2 && [dict get $leaf_of [lindex $chain [expr {$last + 1}]]] eq $capture_leaf} {
        incr last
      }
      if {$first <= $busy} continue

      set pairs {}
      for {set i $first} {$i < $k} {incr i} {
        set x [lindex $chain $i]
        if {[dict exists $second_of $x] || [dict exists $seconds $x]} continue
        for {set j $k} {$j <= $last} {incr j} {
          set y [lindex $chain $j]
          if {[dict exists $second_of $y] || [dict exists $seconds $y] || ($i == $k - 1 && $j == $k)} continue
          lappend pairs [list $i $j [hop_estimate $x $y]]
        }
      }
      set key "$index $launch_leaf $capture_leaf"
      set attempt [expr {[dict exists $attempts $key] ? [dict get $attempts $key] : 0}]
      dict set attempts $key [expr {$attempt + 1}]
      set pairs [lsort -real -decreasing -index 2 $pairs]
      if {$attempt >= [llength $pairs]} continue
      lassign [lindex $pairs $attempt] i j

      set before_run [lrange $chain $first [expr {$k - 1}]]
      set after_run [lrange $chain $k $last]
      set x [lindex $chain $i]
      set y [lindex $chain $j]
      set before_run [concat [lsearch -all -inline -not -exact $before_run $x] [list $x]]
      set after_run [concat [list $y] [lsearch -all -inline -not -exact $after_run $y]]
      lappend changes [list $index $first $last [lrange $chain $first $last]]
      set chain [lreplace $chain $first $last {*}$before_run {*}$after_run]
      set busy [expr {$last + 1}]
    }
    lappend trial $chain
    incr index
  }
  if {![llength $changes]} break

  stitch $trial
  estimate_parasitics -placement
  set trial_slacks [scan_slacks]
  foreach change $changes {
    lassign $change index first last old
    set end [expr {$last + 1}]
    lassign [region_slack [lindex $chains $index] $first $end $slacks] old_count old_worst
    lassign [region_slack [lindex $trial $index] $first $end $trial_slacks] new_count new_worst
    if {$new_count < $old_count || ($new_count == $old_count && $new_worst > $old_worst)} {
      incr kept
      foreach inst [lrange [lindex $trial $index] $first $end] {
        dict set slacks $inst [dict get $trial_slacks $inst]
      }
    } else {
      lset trial $index [lreplace [lindex $trial $index] $first $last {*}$old]
    }
  }
  set chains $trial
}
stitch $chains
estimate_parasitics -placement
if {$kept} {
  set slacks [scan_slacks]
}
puts "scan order: $kept local changes kept"

# trace every chain from scan_in to scan_out, through buffers only
proc reached {net} {
  set found {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [$iterm getInst]
      } elseif {[is_buffer [$iterm getInst]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return [list $found $ports]
}

set seen [dict create]
set index 0
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set traced {}
  while 1 {
    lassign [reached $net] found ports
    if {[llength $found] + [llength $ports] != 1} {
      error "chain $index: [$net getName] reaches [llength $found] scan inputs and ports $ports"
    }
    if {[llength $ports]} {
      if {[lindex $ports 0] ne "scan_out\[$index\]"} {
        error "chain $index ends at $ports"
      }
      break
    }
    set inst [lindex $found 0]
    if {[dict exists $seen $inst]} {
      error "[$inst getName] is on chains [dict get $seen $inst] and $index"
    }
    dict set seen $inst $index
    lappend traced $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$traced ne $chain} {
    error "chain $index does not trace as ordered"
  }
  if {[regexp {(^|\.)meta(\[[0-9]+\])?(\$.*)?$} [[lindex $chain end] getName]]} {
    error "chain $index ends on the synchroniser stage [[lindex $chain end] getName]"
  }
  incr index
}
foreach inst [dict keys $domain] {
  if {![dict exists $seen $inst]} {
    error "[$inst getName] is on no chain"
  }
}

# hops by class and scan inputs short of the margin
set index 0
set short {0 0}
set short_heads {0 0}
foreach chain $chains {
  set classes {same 0 sibling 0 higher 0 gate 0}
  set previous ""
  foreach inst $chain {
    set index_corner 0
    foreach slack [dict get $slacks $inst] {
      if {$slack < $scan_margin} {
        lset short $index_corner [expr {[lindex $short $index_corner] + 1}]
        if {$previous eq ""} {
          lset short_heads $index_corner [expr {[lindex $short_heads $index_corner] + 1}]
        }
      }
      incr index_corner
    }
    if {$previous ne ""} {
      set a [dict get $leaf_of $previous]
      set b [dict get $leaf_of $inst]
      if {$a eq $b} {
        dict incr classes same
      } elseif {[dict get $parent $a] eq [dict get $parent $b]} {
        dict incr classes sibling
      } elseif {[dict get $gate $a] ne [dict get $gate $b]} {
        dict incr classes gate
      } else {
        dict incr classes higher
      }
    }
    set previous $inst
  }
  puts [format "scan order: chain %d, %d flops, hops on one leaf %d, between sibling leaves %d, parting higher %d,\
 across a clock gate %d" $index [llength $chain] {*}[dict values $classes]]
  incr index
}
puts [format "scan order: scan inputs below %.0f ps of hold: %d at ff, %d at ss, of them chain heads %d at ff,\
 %d at ss" $scan_margin {*}$short {*}$short_heads]
puts "scan order: [expr {[clock seconds] - $start_time}] s"
