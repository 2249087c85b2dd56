source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)
set input [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "6_final.odb"}]
read_db $build/$input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_area {box dbu} {
  return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# cells by kind
set kinds [dict create logic 0 register 0 clock 0 hold 0 tap 0 fill 0 macro 0]
set areas [dict create logic 0.0 register 0.0 clock 0.0 hold 0.0 tap 0.0 fill 0.0 macro 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set kind tap
  } elseif {[$master getType] in {CORE_SPACER} || [string match FILLER* $name] || [string match DECAP* $name]} {
    set kind fill
  } elseif {[$master isSequential]} {
    set kind register
  } elseif {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]] || [string match ICG* $name] || [string match *_port_buffer* [$inst getName]]} {
    set kind clock
  } elseif {[string match hold* [$inst getName]]} {
    set kind hold
  } else {
    set kind logic
  }
  dict incr kinds $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}

# utilization as the floorplan counts it: cells and macros over the core
set core_area [box_area [$block getCoreArea] $dbu]
set die_area [box_area [$block getDieArea] $dbu]
set used 0.0
foreach kind {logic register clock hold tap macro} {
  set used [expr {$used + [dict get $areas $kind]}]
}
set die [$block getDieArea]
puts "block $design, $input"
puts [format "  die         %.3f x %.3f um, %.0f um2" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $die_area]
puts [format "  core        %.0f um2" $core_area]
puts [format "  utilization %.1f%%" [expr {100.0 * $used / $core_area}]]
puts [format "  %-10s %7s %10s" kind cells "area um2"]
foreach kind {logic register clock hold tap fill macro} {
  puts [format "  %-10s %7d %10.1f" $kind [dict get $kinds $kind] [dict get $areas $kind]]
}
source [file join [file dirname [info script]] vt_mix.tcl]
