# Placement: repair, detailed placement and checks

source [file join [file dirname [info script]] common.tcl]

read_stage stitch
set_dont_use $dont_use
estimate_parasitics -placement

repair_tie_fanout -separation 1.0
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 121
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

connect_supplies
check_vt_mix
report_stage place
save_stage place 1
