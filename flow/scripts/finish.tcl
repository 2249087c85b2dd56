set ::clock_tree_built 1
set input 5_3_hold.odb
source [file join [file dirname [info script]] open.tcl]
set reports $build/reports
file mkdir $reports
set_propagated_clock [all_clocks]

# every row is filled with plain filler cells of each flavour, and the taps stay. Decap cells are left out
# because their m1 shapes can come too close to wires that are already routed.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# parasitics, after the database is written because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# one spef, read for each corner
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
report_corners
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
source [file join [file dirname [info script]] vt_mix.tcl]
