source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
# the database that is handed over: that of the leakage-recovery ECO
set source $::env(VIEW_SOURCE)
file mkdir $views

# with several corners loaded, every timing view would take the slow clock-to-output, so a session reads one.
set tag [dict get {slow SS fast FF} $corner]
read_corner_liberty $tag
read_db $source/6_final.odb
read_spef $source/6_final.spef
set ::clock_tree_built 1

# constraints as signed off, one file a mode
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_sdc $::env(ROOT)/flow/constraints/$mode.sdc
  write_sdc -no_timestamp $views/${design}_$mode.sdc
  exit
}

# the timing model would count the outside driver of the clock port into every arc, so it is written from a
# run-time copy of the functional constraints without set_driving_cell.
set constraints $build/views_sdc
file mkdir $constraints
foreach name {func common} {
  set file [open $::env(ROOT)/flow/constraints/$name.sdc]
  set text [read $file]
  close $file
  regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
  set file [open $constraints/$name.sdc w]
  puts -nonewline $file $text
  close $file
}
read_sdc $constraints/func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_[string tolower $tag] -cell_name $design \
  $views/${design}_[string tolower $tag].lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
