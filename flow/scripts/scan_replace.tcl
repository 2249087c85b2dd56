set input 2_1_floorplan.odb
source [file join [file dirname [info script]] open.tcl]

# the platform's scan_replace crashes on asap7, so each flop is rebuilt under its own name. SE and SI stay
# open until stitching, because global placement's repair would spend most of its time on a 12,500-load net
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  incr replaced
}
puts "scan flops: $replaced"

# every register must now be a scan flop
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
    error "[$inst getName] ($name) has no scan twin"
  }
}

write_db $build/2_2_scan.odb
