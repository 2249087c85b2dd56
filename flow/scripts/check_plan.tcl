set input [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "3_2_stitch.odb"}]
source [file join [file dirname [info script]] open.tcl]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# targets of the specification
set target_utilization 0.56
set target_aspect 2.0
set target_channel 14.0
# fixed outline of the frozen design, in um: die from the origin, core as x1 y1 x2 y2
set target_die {229.932 117.180}
set target_core {2.160 2.160 227.772 115.020}
set target_top_layer M7
set target_supply_layer M9
set target_chains {clk 8 hclk 1}
set target_orientation {
  fakeram_256x64 *u_capture_mem* MY
  fakeram7_64x28 *u_gain_t* MY
  fakeram7_128x64 *u_path_mem* R0
  fakeram_256x64 *u_snapshot_mem* MY
  fakeram7_128x64 *u_matrix_mem* R0
}
set target_edges {
  west {clk rst_n tx_*}
  east {pd_*}
  south {obs_*}
  north {hclk hresetn ahb_* irq cap_trigger scan_*}
}

# flow settings
if {$utilization != $target_utilization} {
  fail "settings: utilization $utilization, target $target_utilization"
}
if {$aspect_ratio != $target_aspect} {
  fail "settings: aspect ratio $aspect_ratio, target $target_aspect"
}
if {$min_channel != $target_channel} {
  fail "settings: narrowest tapped channel $min_channel um, target $target_channel"
}
if {[lindex [split $signal_layers -] end] ne $target_top_layer || [lindex [split $clock_layers -] end] ne $target_top_layer} {
  fail "settings: signals on $signal_layers and clocks on $clock_layers, top layer must be $target_top_layer"
}
if {$supply_pin_layer ne $target_supply_layer} {
  fail "settings: supply pins on $supply_pin_layer, target $target_supply_layer"
}
if {$compute_chains + 1 != [tcl::mathop::+ {*}[dict values $target_chains]]} {
  fail "settings: $compute_chains compute chains"
}

# outline, in database units, and utilization
if {round(($core_width + 2 * $core_margin) * $dbu) != round([lindex $target_die 0] * $dbu) ||
    round(($core_height + 2 * $core_margin) * $dbu) != round([lindex $target_die 1] * $dbu)} {
  fail "settings: core $core_width x $core_height um in a $core_margin um margin, target die $target_die"
}
set die [$block getDieArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
puts [format "die %.3f %.3f %.3f %.3f um, core %.3f %.3f %.3f %.3f um" {*}$die_box {*}$core_box]
foreach {name box target} [list die $die_box [list 0 0 {*}$target_die] core $core_box $target_core] {
  foreach value $box goal $target {
    if {round($value * $dbu) != round($goal * $dbu)} {
      fail "outline: $name is $box um, fixed at $target um"
      break
    }
  }
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set synth_area [[odb::dbDoubleProperty_find $block synth_cell_area] getValue]
set macro_area [[odb::dbDoubleProperty_find $block macro_area] getValue]
set start [expr {($synth_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core %.3f x %.3f um, synthesised utilization %.3f" $core_width $core_height $start]
if {abs($start - $target_utilization) > 0.005} {
  fail [format "utilization of the synthesised netlist is %.3f" $start]
}
if {abs($core_width / $core_height - $target_aspect) > 0.02} {
  fail [format "aspect ratio is %.3f" [expr {$core_width / $core_height}]]
}

# macros: orientation, inside the core, no overlap
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend macros $inst
  set expected ""
  foreach {name pattern orientation} $target_orientation {
    if {[$master getName] eq $name && [string match $pattern [$inst getName]]} {
      set expected $orientation
    }
  }
  if {$expected eq ""} {
    fail "macro [$inst getName] has no place in the plan"
  } elseif {[$inst getOrient] ne $expected} {
    fail "macro [$inst getName] is [$inst getOrient], planned $expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, planned 10"
}

# keep-outs: every gap under the narrowest tapped channel is blocked
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
proc covered {x1 y1 x2 y2} {
  foreach box $::blockages {
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      return 1
    }
  }
  return 0
}
set limit [expr {$target_channel * $dbu}]
foreach first $macros {
  set a [$first getBBox]
  set gaps [list \
    [list x [$core xMin] [$a yMin] [$a xMin] [$a yMax]] \
    [list x [$a xMax] [$a yMin] [$core xMax] [$a yMax]] \
    [list y [$a xMin] [$core yMin] [$a xMax] [$a yMin]] \
    [list y [$a xMin] [$a yMax] [$a xMax] [$core yMax]]]
  foreach second $macros {
    if {$first eq $second} continue
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
    set low [expr {max([$a yMin], [$b yMin])}]
    set high [expr {min([$a yMax], [$b yMax])}]
    if {$low < $high && [$b xMin] >= [$a xMax]} {
      lappend gaps [list x [$a xMax] $low [$b xMin] $high]
    }
    set low [expr {max([$a xMin], [$b xMin])}]
    set high [expr {min([$a xMax], [$b xMax])}]
    if {$low < $high && [$b yMin] >= [$a yMax]} {
      lappend gaps [list y $low [$a yMax] $high [$b yMin]]
    }
  }
  foreach gap $gaps {
    lassign $gap direction x1 y1 x2 y2
    set across [expr {$direction eq "x" ? $x2 - $x1 : $y2 - $y1}]
    if {$across > 0 && $across < $limit && ![covered $x1 $y1 $x2 $y2]} {
      fail [format "gap of %.2f um beside [$first getName] has no placement blockage" [um $across]]
    }
  }
}

# pins on their edges, signals no higher than the top layer
set die [$block getDieArea]
set top_level [[[$block getTech] findLayer $target_top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $target_supply_layer} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set edge ""
  dict for {side patterns} $target_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "port $name has a pin on [$layer getName]"
      }
      set on [expr {
        $edge eq "west" ? [$box xMin] == [$die xMin] :
        $edge eq "east" ? [$box xMax] == [$die xMax] :
        $edge eq "south" ? [$box yMin] == [$die yMin] :
        $edge eq "north" ? [$box yMax] == [$die yMax] : 0}]
      if {!$on} {
        fail "port $name is not on its $edge edge"
      }
    }
  }
}

# scan chains
set clock_of [dict create]
foreach clock [dict keys $target_chains] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_of [sta::sta_to_db_inst $cell] $clock
  }
}
# scan inputs and ports reached from a net, through buffers
proc reach {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $load
      } elseif {[string match BUF* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return $found
}

set on_chain [dict create]
set chains_in [dict create clk 0 hclk 0]
set scan_enable [dict create]
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  dict set scan_enable $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
for {set index 0} {$index <= $compute_chains} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set clocks {}
  set length 0
  set last ""
  set end ""
  while {$end eq ""} {
    set next ""
    foreach item [reach $net] {
      if {[string match scan_out* $item]} {
        set end $item
      } elseif {![string match scan_in* $item]} {
        set next $item
      }
    }
    if {$end ne "" || $next eq ""} break
    if {[dict exists $on_chain $next]} {
      fail "[$next getName] is on two chains"
      break
    }
    dict set on_chain $next $index
    lappend clocks [expr {[dict exists $clock_of $next] ? [dict get $clock_of $next] : "none"}]
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  puts "chain $index: $length flops in $clocks, ends on $end"
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index ends on '$end'"
  }
  if {[llength $clocks] != 1 || [lindex $clocks 0] eq "none"} {
    fail "chain $index mixes or lacks clocks: $clocks"
  } else {
    dict incr chains_in [lindex $clocks 0]
  }
  if {$last ne "" && [regexp {(^|\.)meta(\[[0-9]+\])?(\$.*)?$} [$last getName]]} {
    fail "chain $index ends on the synchroniser stage [$last getName]"
  }
}
if {$chains_in ne $target_chains} {
  fail "chains by clock are $chains_in, planned $target_chains"
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $on_chain $inst]} {
    fail "scan flop [$inst getName] is on no chain"
  }
  if {![dict exists $scan_enable [[$inst findITerm SE] getNet]]} {
    fail "scan flop [$inst getName] has SE off scan_en"
  }
}

if {[llength $failures]} {
  puts "plan check: [llength $failures] failures"
  exit 1
}
puts "plan check: pass"
