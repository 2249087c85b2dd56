set input 3_1_global.odb
source [file join [file dirname [info script]] open.tcl]

# scan flops by clock domain
set domain [dict create]
foreach clock {clk hclk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $domain $inst]} {
      error "[$inst getName] is clocked by both clocks"
    }
    dict set domain $inst $clock
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain $inst]} {
    error "[$inst getName] is clocked by neither clock"
  }
}

# a synchroniser's first stage is always followed by its second, so no chain ends on it
proc follower {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* $master]} {
        return $load
      }
      if {([string match BUF* $master] || [string match INV* $master]) && [$iterm isInputSignal]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  error "synchroniser stage [$inst getName] drives no flop"
}

set units {clk {} hclk {}}
set seconds {}
foreach inst [dict keys $domain] {
  if {[regexp {(^|\.)meta(\[[0-9]+\])?(\$.*)?$} [$inst getName]]} {
    set second [follower $inst]
    lappend seconds $second
    dict lappend units [dict get $domain $inst] [list $inst $second]
  }
}
foreach inst [dict keys $domain] {
  if {[regexp {(^|\.)meta(\[[0-9]+\])?(\$.*)?$} [$inst getName]] || $inst in $seconds} continue
  dict lappend units [dict get $domain $inst] [list $inst]
}

proc location {unit} {
  return [[lindex $unit 0] getLocation]
}

# order by location: west to east strips, each walked north to south in alternating rows
proc serpentine {units band} {
  set rows [dict create]
  foreach unit $units {
    lassign [location $unit] x y
    dict lappend rows [expr {-int($y / $band)}] $unit
  }
  set order {}
  set flip 0
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -command {apply {{a b} {expr {[lindex [location $a] 0] - [lindex [location $b] 0]}}}} [dict get $rows $row]]
    if {$flip} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set flip [expr {!$flip}]
  }
  return $order
}

set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]
set compute [lsort -command {apply {{a b} {expr {[lindex [location $a] 0] - [lindex [location $b] 0]}}}} [dict get $units clk]]
set compute_flops 0
foreach unit $compute {
  incr compute_flops [llength $unit]
}
set chains {}
set strip {}
set count 0
set chain 0
foreach unit $compute {
  lappend strip $unit
  incr count [llength $unit]
  if {$count >= ($chain + 1) * $compute_flops / $compute_chains && $chain < $compute_chains - 1} {
    lappend chains [serpentine $strip $band]
    set strip {}
    incr chain
  }
}
lappend chains [serpentine $strip $band]
lappend chains [serpentine [dict get $units hclk] $band]

# stitch: SE to scan_en, scan_in to the first SI, each QN to the next SI, the last QN to scan_out
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set scan_enable [port_net scan_en]
foreach inst [dict keys $domain] {
  [$inst findITerm SE] connect $scan_enable
}

set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  set length 0
  foreach unit $chain {
    foreach inst $unit {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      incr length
    }
  }

  # the rtl ties scan_out low until now
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $previous
  puts "chain $index: $length flops"
  incr index
}

# every endpoint is constrained, scan enables aside: the flow leaves them untimed, and sign-off holds them
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [utl::teeStringEnd]
set faults {}
foreach line [split $report "\n"] {
  if {[string trim $line] eq "" || [regexp {unconstrained endpoint} $line] || [regexp {/SE$} $line]} continue
  lappend faults $line
}
if {[llength $faults]} {
  error "the stitched design has unconstrained or unclocked endpoints: [lrange $faults 0 4]"
}
estimate_parasitics -placement
report_worst_slack -max

write_db $build/3_2_stitch.odb
