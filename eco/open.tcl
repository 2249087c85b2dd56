source [file join $::env(ROOT) flow scripts settings.tcl]
set build $::env(BUILD)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# one corner a session, because with several loaded OpenSTA mixes their clock latencies
set tag [dict get {slow SS fast FF typical TT} $corner]
define_corners $corner
read_corner_liberty $tag

read_db $database
set block [ord::get_db_block]
if {[info exists spef]} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(ROOT)/flow/constraints/func.sdc
  set_propagated_clock [all_clocks]
}

# margins (ps). An endpoint that starts above its guard may lose slack down to the guard, and one below it
# may lose no more than epsilon, so that neither the worst slack nor the total negative slack can fall.
set setup_guard 50.0
set hold_guard 10.0
set epsilon 0.1
# the setup session keeps endpoints 1 ps above the setup guard, because the hold session puts some swaps back,
# and an lvt input loads its driver otherwise than an rvt one: on block-1 that took one endpoint from 80.8 ps
# to 49.7 ps, under the guard, in the fresh check at the slow corner, which stays at the guard
set setup_headroom 1.0

# slack at every endpoint, by name. Unconstrained endpoints are left out.
proc endpoint_slacks {property} {
  set slacks [dict create]
  set ::endpoint_pins [dict create]
  foreach pin [sta::endpoints] {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    set name [get_full_name $pin]
    dict set slacks $name $slack
    dict set ::endpoint_pins $name $pin
  }
  return $slacks
}

proc worst_slack {slacks} {
  return [tcl::mathfunc::min 1e30 {*}[dict values $slacks]]
}

proc negative_total {slacks} {
  set total 0.0
  foreach slack [dict values $slacks] {
    set total [expr {$total + min($slack, 0.0)}]
  }
  return $total
}

proc failing_endpoints {before after guard} {
  set bar [expr {max($guard, [worst_slack $before])}]
  set failing {}
  dict for {name slack} $after {
    set start [expr {[dict exists $before $name] ? [dict get $before $name] : $bar}]
    if {$slack < min($start, $bar) - $::epsilon} {
      lappend failing $name
    }
  }
  return $failing
}

# the cells along the worst path to an endpoint. With neighbours, also the cells that load its nets, whose
# pin capacitance its drivers see, and the cells that drive the side inputs of its cells, since the timer
# takes the worst slew from any input to a cell's output.
proc path_cells {name path_delay {neighbours 0}} {
  set cells {}
  set ends [find_timing_paths -to [dict get $::endpoint_pins $name] -path_delay $path_delay -group_path_count 1]
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      lappend cells [[sta::sta_to_db_inst $cell] getName]
      if {!$neighbours} continue
      foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell]] {
        foreach other [get_pins -quiet -of_objects $net] {
          if {![get_property $other is_port]} {
            lappend cells [[sta::sta_to_db_inst [get_cells -of_objects $other]] getName]
          }
        }
      }
    }
  }
  return [lsort -unique $cells]
}

proc write_slacks {slacks file} {
  set out [open $file w]
  dict for {name slack} $slacks {
    puts $out "$name\t$slack"
  }
  close $out
}

proc read_slacks {file} {
  set slacks [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    lassign [split $line \t] name slack
    dict set slacks $name $slack
  }
  close $in
  return $slacks
}

# pins over their slew or capacitance limit, with their slack, read from the timer's report
proc limit_violators {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set violators [dict create]
  set check ""
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^max (slew|capacitance)} $line -> check]} continue
    if {[string match "*(VIOLATED)*" $line]} {
      dict set violators "$check [lindex $line 0]" [lindex $line end-1]
    }
  }
  close $in
  return $violators
}

# pins that are over a limit now and were not, or are further over than at the start
proc worse_violators {start now} {
  set pins {}
  dict for {key slack} $now {
    if {![dict exists $start $key] || $slack < [dict get $start $key] - $::epsilon} {
      lappend pins [lindex $key 1]
    }
  }
  return [lsort -unique $pins]
}

# the driver of each pin's net, and every cell on a net of that driver, whose input slew and load it sees
proc driving_cells {pin_names} {
  set cells {}
  foreach name $pin_names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      foreach net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $driver]]] {
        foreach other [get_pins -quiet -of_objects $net] {
          if {![get_property $other is_port]} {
            lappend cells [[sta::sta_to_db_inst [get_cells -of_objects $other]] getName]
          }
        }
      }
    }
    if {![get_property $pin is_port]} {
      lappend cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    }
  }
  return [lsort -unique $cells]
}

# swapped cells that drive a pin newly over a limit or lie on a failing path, or beside it
proc swap_culprits {violators failing path_delay swapped} {
  set culprits {}
  foreach cell [driving_cells $violators] {
    if {[dict exists $swapped $cell]} {
      lappend culprits $cell
    }
  }
  foreach name $failing {
    foreach cell [path_cells $name $path_delay 1] {
      if {[dict exists $swapped $cell]} {
        lappend culprits $cell
      }
    }
  }
  return $culprits
}
