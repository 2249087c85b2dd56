set input 3_3_place.odb
source [file join [file dirname [info script]] open.tcl]
set reports $build/reports
file mkdir $reports

# tree wires at m5
set_wire_rc -clock -layer M5

set clock_buffer BUFx12f_ASAP7_75t_L
set leaf_buffer BUFx16f_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]

# the tree builder would balance the srams as a macro tree of their own, apart from the flops, so their
# clock pins leave the net here and join the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  lappend sram_clocks [list $inst [$net getName]]
  $iterm disconnect
}
puts "sram clock pins taken off the tree: [llength $sram_clocks]"

# the root nets of the 64 gated trees of the capture buffer meet in one small area, where the default
# double-spacing rule left spacing markers that detailed routing did not clear, so the trees get no rule.
# Leaves take up to 40 registers within 50 um on a BUFx16f, one level fewer than 24 within 40 um, and the
# builder adds no dummy loads, which cost power on every edge.
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_buffer $leaf_buffer \
  -sink_clustering_enable -sink_clustering_size 40 -sink_clustering_max_diameter 50 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 40 -dont_use_dummy_load -repair_clock_nets \
  -apply_ndr none

# the tree builder leaves the wire from each clock port to its root buffer on the outside driver, which
# cannot carry it, so a strong buffer goes in at the pin once the tree stands.
foreach clock {clk hclk} {
  lassign [[$block findBTerm $clock] getFirstPinLocation] found x y
  insert_buffer -buffer_cell $clock_buffer -net $clock -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${clock}_port_buffer -net_name ${clock}_port
}
repair_clock_nets

# port budgets now count from the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ROOT)/flow/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# gated trees against the ungated one
source [file join [file dirname [info script]] clock_balance.tcl]

# each sram gets a buffer of its own, fed from the net of the ungated tree that clocks
# it ahead of the registers that launch into it by the lead that its 50 ps input hold needs
set sram_lead 50.0
set ungated {}
set nets [list $root]
while {[llength $nets]} {
  set nets [lassign $nets net]
  lappend ungated $net
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
set index 0
foreach entry $sram_clocks {
  lassign $entry inst root_name
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set launch {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set register [sta::sta_to_db_inst $cell]
    if {[$register findITerm CLK] ne "NULL" && ![string match ICG* [[$register getMaster] getName]]} {
      lappend launch [pin_arrival $register CLK]
    }
  }
  set target [expr {[tcl::mathop::+ {*}$launch] / [llength $launch] - $sram_lead}]

  # the buffer stands beside the clock pin, and the nets tried are those with a pin within 40 um of it (or
  # within 20 um of the nearest, where none is that close), so that no long wire loads the feed net. The four whose estimate comes nearest
  # are tried, and the measured best is kept.
  set lengths {}
  foreach net $ungated {
    set length inf
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set length [expr {min($length, double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu)}]
    }
    lappend lengths [list $net $length]
  }
  set reach [expr {max(40.0, [lindex [lsort -real -index 1 $lengths] 0 1] + 20.0)}]
  set candidates {}
  foreach entry $lengths {
    lassign $entry net length
    if {$length <= $reach} {
      lappend candidates [list $net [expr {abs([net_arrival $net] + 25.0 - $target)}]]
    }
  }
  set box [$inst getBBox]
  set width [[[ord::get_db] findMaster $clock_buffer] getWidth]
  if {$pin_x - [$box xMin] > [$box xMax] - $pin_x} {
    set x [expr {[$box xMax] + $dbu}]
  } else {
    set x [expr {[$box xMin] - $width - $dbu}]
  }
  set best inf
  set feed ""
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 3] {
    set buffer [feed_buffer clkbuf_sram_try [lindex $candidate 0] $pin]
    $buffer setLocation $x $pin_y
    estimate_parasitics -placement
    set miss [expr {abs([pin_arrival $inst clk] - $target)}]
    if {$miss < $best} {
      set best $miss
      set feed [lindex $candidate 0]
    }
    set net [[$buffer findITerm Y] getNet]
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set buffer [feed_buffer clkbuf_sram_$index $feed $pin]
  $buffer setLocation $x $pin_y
  dict set sram_targets $inst [list $target $launch]
  incr index
}
puts "delay buffers removed after the sram feeds: [trim_delay_chains]"
set split_beside 1
puts "tree nets over $tree_slew ps at SS after the sram feeds: [split_slow_nets]"
dict for {inst entry} $sram_targets {
  lassign $entry target launch
  set mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
  puts [format "%s clk %.1f ps at SS, %.1f ps ahead of its %d launching registers (target %.1f ps)" [$inst getName] \
    [pin_arrival $inst clk] [expr {$mean - [pin_arrival $inst clk]}] [llength $launch] $sram_lead]
}
report_worst_slack -max
report_worst_slack -min

# scan chains in tree order
source [file join [file dirname [info script]] scan_order.tcl]

# scan-chain ends near the mean arrival of the port registers
source [file join [file dirname [info script]] scan_ends.tcl]
estimate_parasitics -placement

# setup repair in lvt and slvt
set max_utilization 80
set_dont_use *_ASAP7_75t_R
set slew_margin 15
repair_design -verbose -slew_margin $slew_margin
repair_timing -setup -verbose -repair_tns $setup_repair_tns -max_utilization $max_utilization
unset_dont_use *_ASAP7_75t_R
set_dont_use $dont_use_cells

# hold repair may only insert rvt buffers, so every other flavour is barred while it runs. The margin covers
# the difference between these estimates and the extracted fast corner.
set hold_margin 10
set_dont_use [list *_ASAP7_75t_L *_ASAP7_75t_SL]
repair_timing -hold -verbose -hold_margin $hold_margin -max_utilization $max_utilization
unset_dont_use [list *_ASAP7_75t_L *_ASAP7_75t_SL]
set_dont_use $dont_use_cells
puts "hold buffers: [rsz::hold_buffer_count]"

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_cts -out_file $reports/4_cts.rpt
report_design_area
source [file join [file dirname [info script]] vt_mix.tcl]

write_db $build/4_cts.odb
