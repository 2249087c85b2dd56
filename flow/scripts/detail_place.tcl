set input 3_2_stitch.odb
source [file join [file dirname [info script]] open.tcl]

# port buffers, after stitching gave the scan ports their loads
set_dont_use [list *_ASAP7_75t_$fabric_vt *_ASAP7_75t_SL]
buffer_ports

# electrical repair, then setup repair with slvt allowed
estimate_parasitics -placement
repair_design -verbose
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
repair_timing -setup -verbose -repair_tns $setup_repair_tns -max_utilization 80

detailed_placement
optimize_mirroring
check_placement -verbose

# the new buffers on their supplies, and both supply nets whole
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
source [file join [file dirname [info script]] unit_slack.tcl]
source [file join [file dirname [info script]] vt_mix.tcl]

write_db $build/3_3_place.odb
