set input 2_3_pdn.odb
source [file join [file dirname [info script]] open.tcl]

# synthesis buffers go; there is no clock tree yet
remove_buffers

set_dont_use [list *_ASAP7_75t_$fabric_vt *_ASAP7_75t_SL]
global_placement -timing_driven -routability_driven -density $place_density -force_center_initial_place

estimate_parasitics -placement
report_worst_slack -max
report_tns
set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$wns < $place_diverged_wns} {
  write_db $build/3_1_global-diverged.odb
  error [format "global placement diverged: worst slack %.1f ps, below %.1f ps" $wns $place_diverged_wns]
}
source [file join [file dirname [info script]] vt_mix.tcl]

write_db $build/3_1_global.odb
