source [file join [file dirname [info script]] open.tcl]
set dbu [$block getDbUnitsPerMicron]

# one tie cell for each load
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# fabric domain to rvt
set compute_cone [get_fanin -to [concat [all_registers -clock clk -data_pins] [all_outputs]] -flat -only_cells]
set fabric_cells [concat [all_registers -clock hclk -cells] \
  [get_fanin -to [all_registers -clock hclk -data_pins] -flat -only_cells]]
set compute_names [dict create]
foreach cell [concat $compute_cone [all_registers -clock clk -cells]] {
  dict set compute_names [get_full_name $cell] 1
}
set swapped 0
foreach cell $fabric_cells {
  if {[dict exists $compute_names [get_full_name $cell]]} continue
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match *_ASAP7_75t_$base_vt [$master getName]]} continue
  set fabric_master [[ord::get_db] findMaster [regsub {_L$} [$master getName] _$fabric_vt]]
  if {$fabric_master eq "NULL"} continue
  $inst swapMaster $fabric_master
  incr swapped
}
puts "fabric domain: $swapped cells moved to rvt"

# the outline is fixed in the settings; the synthesised area gives the starting utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_x $core_margin
set core_y $core_margin
puts [format "synthesised cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, starting utilization %.3f" \
  $cell_area $macro_area $core_width $core_height [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros by master and instance name
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# macro pins sit on the 48 nm m4 track grid only when the origin does
proc put_macro {inst x y orientation} {
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  set x [expr {round($x / 0.054) * 0.054}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

set capture [find_macro fakeram_256x64 *u_capture_mem*]
lassign [macro_size $capture] capture_width capture_height
put_macro $capture $core_x $core_y MY

set gain_x [expr {$core_x + $capture_width + $capture_channel}]
set gain_top [expr {$core_y + $core_height / 2 + 18.0}]
set row 0
foreach tap {0 1 2} {
  foreach bank {0 1} {
    set gain [find_macro fakeram7_64x28 *u_gain_t${tap}_b${bank}*]
    lassign [macro_size $gain] gain_width gain_height
    incr row
    put_macro $gain $gain_x [expr {$gain_top - $row * $gain_height - ($row - 1) * $gain_gap}] MY
  }
}

set path [find_macro fakeram7_128x64 *u_path_mem*]
lassign [macro_size $path] path_width path_height
put_macro $path [expr {$core_x + ($core_width - $path_width) / 2}] $core_y R0

set matrix [find_macro fakeram7_128x64 *u_matrix_mem*]
lassign [macro_size $matrix] matrix_width matrix_height
set matrix_x [expr {$core_x + $core_width - $matrix_width}]
put_macro $matrix $matrix_x [expr {$core_y + $core_height - $matrix_height}] R0

set snapshot [find_macro fakeram_256x64 *u_snapshot_mem*]
lassign [macro_size $snapshot] snapshot_width snapshot_height
put_macro $snapshot [expr {$matrix_x - $rls_channel - $snapshot_width}] \
  [expr {$core_y + $core_height - $snapshot_height}] MY

# macro legality
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "macro [$inst getName] is [$inst getOrient], only R0 and MY are allowed"
  }
  $inst setPlacementStatus FIRM
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# pins by interface, in bit order along each edge
proc bus {name high} {
  set bits {}
  for {set bit $high} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set west_pins [concat [bus tx_i 15] clk rst_n tx_valid [bus tx_q 15]]
set east_pins [concat [bus pd_i 15] pd_valid [bus pd_q 15]]
set south_pins [concat [bus obs_i 15] obs_valid [bus obs_q 15]]
set north_pins [concat cap_trigger hclk hresetn ahb_hsel [bus ahb_haddr 13] [bus ahb_htrans 1] ahb_hwrite \
  [bus ahb_hsize 2] ahb_hready [bus ahb_hwdata 31] ahb_hreadyout ahb_hresp [bus ahb_hrdata 31] irq \
  scan_en [bus scan_in 8] [bus scan_out 8]]

set west_centre [expr {$core_y + $capture_height + ($core_height - $capture_height) / 2}]
set east_centre [expr {$core_y + ($core_height - $matrix_height) / 2}]
set south_centre [expr {$core_x + $capture_width + $capture_channel / 2}]
set north_start [expr {$core_x + $capture_width + $capture_channel / 2}]

set placed {}
foreach {edge names start} [list \
    west $west_pins [expr {$west_centre + [llength $west_pins] * $pin_pitch / 2}] \
    east $east_pins [expr {$east_centre + [llength $east_pins] * $pin_pitch / 2}] \
    south $south_pins [expr {$south_centre - [llength $south_pins] * $pin_pitch / 2}] \
    north $north_pins $north_start] {
  set layer [dict get $pin_layers $edge]
  set offset 0
  foreach name $names {
    switch $edge {
      west {set location [list 0 [expr {$start - $offset}]]}
      east {set location [list $die_width [expr {$start - $offset}]]}
      south {set location [list [expr {$start + $offset}] 0]}
      north {set location [list [expr {$start + $offset}] $die_height]}
    }
    set size [expr {$edge in {west east} ? {0.2 0.024} : {0.024 0.2}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    lappend placed $name
    set offset [expr {$offset + $pin_pitch}]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] has no edge in the pin plan"
  }
}

# taps and endcaps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# placement blockage in gaps too narrow for tapped rows
set limit [expr {round($min_channel * $dbu)}]
set blocked 0
foreach first $macros {
  set a [$first getBBox]
  set gaps {}
  lappend gaps [list x [$core xMin] [$a yMin] [$a xMin] [$a yMax]]
  lappend gaps [list x [$a xMax] [$a yMin] [$core xMax] [$a yMax]]
  lappend gaps [list y [$a xMin] [$core yMin] [$a xMax] [$a yMin]]
  lappend gaps [list y [$a xMin] [$a yMax] [$a xMax] [$core yMax]]
  foreach second $macros {
    if {$first eq $second} continue
    set b [$second getBBox]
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
    if {$across <= 0 || $across >= $limit} continue
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    incr blocked
  }
}
puts "placement blockages in narrow gaps: $blocked"

# sizes that later checks compare against
odb::dbDoubleProperty_create $block synth_cell_area $cell_area
odb::dbDoubleProperty_create $block macro_area $macro_area

write_db $build/2_1_floorplan.odb
