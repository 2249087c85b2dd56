read_db $::env(BUILD)/$::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

proc emit {out kind box dbu} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

emit $out die [$block getDieArea] $dbu
emit $out core [$block getCoreArea] $dbu
foreach blockage [$block getBlockages] {
  emit $out blockage [$blockage getBBox] $dbu
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set kind tap
  } elseif {[string match SDFH* [$master getName]]} {
    set kind flop
  } else {
    set kind cell
  }
  emit $out $kind [$inst getBBox] $dbu
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      emit $out [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "pin"}] $box $dbu
    }
  }
}
close $out
