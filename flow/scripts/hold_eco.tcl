# timing ECO on the routed database, against the parasitics extracted from its wires. Global routing repairs
# on estimated parasitics; on block-3 extraction then left one SRAM address pin 1.9 ps short at FF, and on run
# full-2 it left setup at SS 12.8 ps, 3 ps under release 1.0's. Four sessions, since extraction drops the
# router's patches from the database in memory and so a session that extracts writes no database:
#   HOLD_ECO_STEP=extract        writes the SPEF of 5_2_route.odb
#   HOLD_ECO_STEP=clock          mends the tree nets over their aim on it, routes them again, writes 5_3_clock.odb
#   HOLD_ECO_STEP=extract_clock  writes the SPEF of 5_3_clock.odb
#   HOLD_ECO_STEP=repair         repairs slew and capacitance, swaps cells on the setup paths below their margin to
#                                faster ones (mostly Vt swaps), buffers the hold endpoints below theirs, routes the
#                                changed nets again and writes 5_3_hold.odb
# The clock has a session of its own because the nets of a mended tree net lose their parasitics: timed so, the
# u_regressor branch of run full-5 arrived early in the repair, whose 11 ps of hold at FF read 1.5 ps extracted.
set step $::env(HOLD_ECO_STEP)
set ::clock_tree_built 1
set input [dict get {extract 5_2_route.odb clock 5_2_route.odb extract_clock 5_3_clock.odb repair 5_3_clock.odb} $step]
source [file join [file dirname [info script]] open.tcl]
set reports $build/reports
file mkdir $reports
set_propagated_clock [all_clocks]
set spef $build/[dict get {extract 5_3_hold_start clock 5_3_hold_start extract_clock 5_3_clock repair 5_3_clock} $step].spef

if {$step in {extract extract_clock}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit
}
set result [dict get {clock 5_3_clock repair 5_3_hold} $step]

read_spef -corner slow $spef
read_spef -corner fast $spef

proc hold_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
}
proc setup_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}

# the repair aims 11 ps above zero (closure manual, Hold margin): the nets of the new buffers have estimated
# parasitics, and extraction of the finished block read up to 1.1 ps less than the repair; timed flat inside a
# chip, hold at the block's inner endpoints can read a few ps less than in the block alone. The
# leakage-recovery ECO keeps its own 10 ps guard on hold endpoints.
set hold_eco_margin 11
# setup aims 20 ps above zero at SS: the swaps are timed on the extracted wires, and the hold buffers that follow
# load some of the same nets. The figure to keep is release 1.0's +15.6 ps.
set setup_eco_margin 20
report_corners start
proc electrical {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
puts "pins over a slew or capacitance limit: [electrical]"

# clock: the tree stage splits tree nets on estimated wires (clock_balance.tcl); on the extracted wires a tree
# net whose pins see more than the aim at SS is mended here once. A clock gate takes the next drive strength, a
# buffer with two loads or more gets a copy that takes its far loads by the tree stage's rule (clock_split.tcl),
# and one with a single load the next size. The aim is 5 ps under the clock-path limit, for the new wires.
source [file join [file dirname [info script]] clock_split.tcl]
set clock_eco_aim 58.0
set clock_eco_nets {}
set clock_eco_cells 0
set clock_eco_sized 0
set clock_eco_left 0
proc clock_nets_over_aim {} {
  global block clock_eco_aim
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL" && [clock_input_slew $net] > $clock_eco_aim} {
      incr count
    }
  }
  return $count
}
proc clock_input_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set clock_sizes [dict create \
  ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R \
  ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L]
set over_aim [clock_nets_over_aim]
puts "clock nets over $clock_eco_aim ps at SS: $over_aim"

if {$step eq "clock" && $over_aim == 0} {
  puts "no tree net over the aim: no change"
  write_db $build/5_3_clock.odb
  exit
}
if {$step eq "repair" && [hold_wns] >= $hold_eco_margin && [setup_wns] >= $setup_eco_margin && [electrical] == 0} {
  puts "hold at FF is [format %.1f [hold_wns]] ps and setup at SS [format %.1f [setup_wns]] ps, at or above\
    their margins of $hold_eco_margin ps and $setup_eco_margin ps, and no pin is over a limit: no change"
  write_db $build/5_3_hold.odb
  exit
}

# masters before the repair, by instance
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# the repairs swap masters, which the router's callback must see
global_route -start_incremental

if {$step eq "clock"} {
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
    set slew [clock_input_slew $output]
    if {$slew <= $clock_eco_aim} continue
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$out eq "Y" && [llength $loads] >= 2} {
      set far [far_loads $inst $loads]
      set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_eco_$clock_eco_cells]
      set net [odb::dbNet_create $block clknet_eco_$clock_eco_cells]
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
      # a leaf's copy sits among its registers. Any other copy sits beside its twin: placed among its loads, it
      # hung a long wire on the net above, which trial 5's routed database then read at 63.5 ps
      set leaf 1
      foreach iterm $far {
        set master [[$iterm getInst] getMaster]
        if {(![$master isSequential] && ![$master isBlock]) || [string match ICG* [$master getName]]} {
          set leaf 0
        }
      }
      if {$leaf} {
        $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
      } else {
        $copy setLocation {*}[$inst getLocation]
      }
      $copy setPlacementStatus PLACED
      incr clock_eco_cells
      lappend clock_eco_nets $output
      puts "clock net [$output getName]: [format %.1f $slew] ps at SS, [llength $far] of [llength $loads] loads to [$copy getName]"
    } elseif {[dict exists $clock_sizes $master_name]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $clock_sizes $master_name]]
      puts "clock net [$output getName]: [format %.1f $slew] ps at SS, [$inst getName] from $master_name to [dict get $clock_sizes $master_name]"
      incr clock_eco_sized
    } else {
      puts "clock net [$output getName]: [format %.1f $slew] ps at SS, left as it is"
      incr clock_eco_left
    }
  }
  puts "clock nets over $clock_eco_aim ps at SS: [llength $clock_eco_nets] split, $clock_eco_sized drivers sized up, $clock_eco_left left"
} else {
  # electrical: on full-2 the extracted wires put 19 pins of three nets, two of them on SDFHx1 outputs, over the
  # libraries' 320 ps slew limit at SS (up to 384 ps, against 216 ps on the placement estimate), so the repair of
  # the other stages, with its 15% margin, runs again on the extracted wires
  if {[electrical] > 0} {
    report_check_types -max_slew -max_capacitance -violators
    repair_design -verbose -slew_margin 15
    puts "pins over a slew or capacitance limit after the repair: [electrical]"
  }

  # setup: faster cells, mostly Vt swaps from LVT to SLVT of the same footprint, and no new buffer. The few
  # up-sizes are legalized with the other changed cells below
  if {[setup_wns] < $setup_eco_margin} {
    report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1
    repair_timing -setup -setup_margin $setup_eco_margin -match_cell_footprint -skip_buffering -skip_gate_cloning \
      -skip_pin_swap -skip_buffer_removal -skip_size_down -verbose -max_utilization 80
    report_corners "after setup repair"
  }
  set start_setup [setup_wns]

  # hold: rvt buffers alone, as in the routing stage's hold repair
  if {[hold_wns] < $hold_eco_margin} {
    report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1
    set_dont_use [list *_ASAP7_75t_L *_ASAP7_75t_SL]
    repair_timing -hold -verbose -hold_margin $hold_eco_margin -max_utilization 80
    unset_dont_use [list *_ASAP7_75t_L *_ASAP7_75t_SL]
    set_dont_use $dont_use_cells
  }
  report_corners "after repair, new nets unextracted"
  if {[setup_wns] < min($start_setup, 0.0)} {
    error "the hold repair cost setup slack: [format %.1f [setup_wns]] ps against [format %.1f $start_setup] ps"
  }
}

# new and resized cells move in legalization, the others stay where they are
set changed {}
set new_cells {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
    lappend new_cells $inst
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "[llength $changed] cells added or resized, $added of them added"

# each new buffer of the repair keeps a free site on either side: on full-11, 298 hold buffers packed among the
# registers of u_rls.u_coef and u_regressor left 86 shorts on m2 beside them that no router iteration cleared
if {$step eq "repair" && $added > 0} {
  set padded [get_cells -quiet [lmap inst $new_cells {$inst getName}]]
  if {[llength $padded] != $added} {
    error "[llength $padded] of $added new cells found for their padding"
  }
  set_placement_padding -instances $padded -left 1 -right 1
}
detailed_placement
if {$step eq "repair" && $added > 0} {
  set_placement_padding -instances $padded -left 0 -right 0
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $masters [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# every net on a changed cell is routed again
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net $clock_eco_nets {
  dict set nets [$net getName] $net
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $nets] nets routed again"
global_route -end_incremental -verbose

# the router can stop at a pin without an access point on a net that was not touched (DRT-1231; on full-6 the
# scan enable pin of a register beside a resized clock gate). That net then loses its wires too, and the router
# runs again, up to three times.
set attempt 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/${result}_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  if {[incr attempt] > 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    error $message
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "$message: no instance for $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  puts "pin $pin_name has no access point: net [$net getName] is routed again"
  global_route -start_incremental
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -verbose
}
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $reports/[dict get {5_3_clock 5_3_clock_antennas 5_3_hold 5_3_antennas} $result].rpt
global_connect

# on block-4, rsz::hold_buffer_count and the repair's own RSZ-0032 line gave 3 where the repair had added
# 477 cells (its table counted 473 buffers by its last iteration), so the count is that of the new instances
if {$step eq "clock"} {
  puts "tree cells added: $added"
} else {
  puts "hold buffers added: $added"
}
stop_on_route_violations $violations $result
write_db $build/$result.odb
