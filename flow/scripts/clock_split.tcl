# loads of a slow tree net that move to a copy of its driver
#
# Four loads or more: the farther half along the net's longer side. Two or three: the farthest alone, so that
# its long wire leaves the others' net. On full-5's routed database the next drive strength left a three-load
# net 100 um wide at 63.2 ps (67.1 ps before), and in the tree stage of full-8 a two-load net with a leaf buffer
# 100 um away read 64.7 ps.
proc far_loads {driver loads} {
  lassign [$driver getLocation] driver_x driver_y
  set order {}
  if {[llength $loads] >= 4} {
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set driver_position [expr {$axis ? $driver_y : $driver_x}]
    foreach iterm $loads {
      lappend order [list $iterm [expr {abs([lindex [[$iterm getInst] getLocation] $axis] - $driver_position)}]]
    }
    set far [lrange [lsort -real -index 1 $order] [expr {[llength $order] / 2}] end]
  } else {
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend order [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    set far [lrange [lsort -integer -index 1 $order] end end]
  }
  set result {}
  foreach entry $far {
    lappend result [lindex $entry 0]
  }
  return $result
}
