set corner slow
set database $::env(BUILD)/6_final.odb
set spef $::env(BUILD)/6_final.spef
source [file join [file dirname [info script]] open.tcl]
set db [ord::get_db]

set before [endpoint_slacks slack_max]
write_slacks $before $eco_dir/before_slow.tsv
puts [format "start: setup wns %.2f ps, tns %.2f ps, %d endpoints, %d slew and %d capacitance violations" \
  [worst_slack $before] [negative_total $before] [dict size $before] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
source $::env(ROOT)/flow/scripts/vt_mix.tcl

# footprint of a master: size, pin shapes and obstructions on routing and cut layers. The implant layers
# that tell the flavours apart are left out.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
    lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

# candidates: every lvt and slvt logic cell whose rvt twin has the same footprint. Registers keep their
# masters too, because the rvt clock pin loads the tree less and moves clock arrivals. So do macros, taps,
# tie cells, fillers and every cell on a clock net.
set twins [dict create]
set mismatched {}
set candidates [dict create]
set clock_cells 0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base]} continue

  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    incr clock_cells
    continue
  }
  set pins [get_pins -of_objects $cell]

  if {![dict exists $twins [$master getName]]} {
    set twin [$db findMaster ${base}_ASAP7_75t_R]
    if {$twin eq "NULL" || [footprint $twin] ne [footprint $master]} {
      lappend mismatched [$master getName]
      set twin NULL
    }
    dict set twins [$master getName] $twin
  }
  set twin [dict get $twins [$master getName]]
  if {$twin eq "NULL"} continue
  dict set candidates [$inst getName] [list $inst $master $twin $pins]
}
puts "[dict size $candidates] candidates, $clock_cells registers and clock cells kept, [dict size $twins] masters compared"
if {[llength $mismatched]} {
  puts "rvt twin missing or with other pin shapes: [lsort -unique $mismatched]"
}

proc cell_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# swap by slack, from the cells with most slack down. Where an endpoint falls below its floor, the batch's
# cells on its worst path go back and stay out of later rounds.
set swapped [dict create]
set blocked [dict create]
set start_violators [limit_violators $eco_dir/limits_before_slow.rpt]
foreach threshold {400 320 260 210 170 140 115 95 80 70 60} {
  # slacks are all read before the first swap, since each swap makes the next read retime the design
  set batch [dict create]
  dict for {name candidate} $candidates {
    if {[dict exists $swapped $name] || [dict exists $blocked $name]} continue
    if {[cell_slack [lindex $candidate 3]] > $threshold} {
      dict set batch $name $candidate
    }
  }
  dict for {name candidate} $batch {
    lassign $candidate inst master twin
    $inst swapMaster $twin
    dict set swapped $name $candidate
  }

  set reverted 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    set after [endpoint_slacks slack_max]
    set failing [failing_endpoints $before $after [expr {$setup_guard + $setup_headroom}]]
    set new_violators [worse_violators $start_violators [limit_violators $eco_dir/limits.rpt]]
    puts "  pass $pass: [llength $failing] endpoints below their floor, [llength $new_violators] pins newly or further over a slew or capacitance limit"
    if {![llength $failing] && ![llength $new_violators]} break

    set culprits [swap_culprits $new_violators $failing max $batch]
    # a failure that no batch cell explains takes back the whole batch
    if {![llength $culprits] || $pass == 10} {
      puts "  pass $pass: no batch cell explains the failures, so the whole batch goes back"
      set culprits [dict keys $batch]
    }
    foreach cell [lsort -unique $culprits] {
      lassign [dict get $batch $cell] inst master
      $inst swapMaster $master
      dict unset batch $cell
      dict unset swapped $cell
      dict set blocked $cell 1
      incr reverted
    }
  }

  set after [endpoint_slacks slack_max]
  puts [format "threshold %3d ps: %5d swapped, %4d put back in %d passes, %5d rvt swaps in all, wns %.2f ps, tns %.2f ps" \
    $threshold [expr {[dict size $batch] + $reverted}] $reverted $pass [dict size $swapped] \
    [worst_slack $after] [negative_total $after]]
}

set out [open $eco_dir/swaps_slow.tsv w]
dict for {name candidate} $swapped {
  lassign $candidate inst master twin
  puts $out "$name\t[$master getName]\t[$twin getName]"
}
close $out

set failing [failing_endpoints $before $after [expr {$setup_guard + $setup_headroom}]]
set worse [worse_violators $start_violators [limit_violators $eco_dir/limits.rpt]]
puts [format "end: setup wns %.2f ps, tns %.2f ps, %d endpoints below their floor, %d slew and %d capacitance violations" \
  [worst_slack $after] [negative_total $after] [llength $failing] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
source $::env(ROOT)/flow/scripts/vt_mix.tcl
if {[llength $failing] || [llength $worse]} {
  error "[llength $failing] endpoints lost setup slack and [llength $worse] pins are worse against a limit"
}
