set input 3_3_place.odb
source [file join [file dirname [info script]] open.tcl]
set reports $build/reports
file mkdir $reports

# tree wires at m5
set_wire_rc -clock -layer M5

set clock_buffer BUFx12f_ASAP7_75t_L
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
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 -repair_clock_nets \
  -apply_ndr none

# leaf buffers of a tree: those whose output drives flops
proc leaf_buffers {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$load findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        incr flops
      }
    }
    set driver [$net getFirstOutput]
    if {$flops && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# each sram gets a leaf buffer of its own beside its clock pin, fed from the same net as the nearest leaf
# buffer of the register tree, so it is clocked with the flops around it and loads no existing leaf.
set index 0
foreach entry $sram_clocks {
  lassign $entry inst root_name
  set root [$block findNet $root_name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set feed $root
  set best_distance inf
  foreach leaf [leaf_buffers $root] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set feed [[$leaf findITerm A] getNet]
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$inst getBBox]
  set width [[$buffer getMaster] getWidth]
  if {$pin_x - [$box xMin] > [$box xMax] - $pin_x} {
    set x [expr {[$box xMax] + $dbu}]
  } else {
    set x [expr {[$box xMin] - $width - $dbu}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "[$inst getName] clk on [$net getName], fed from [$feed getName]"
  incr index
}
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
report_worst_slack -max
report_worst_slack -min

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
