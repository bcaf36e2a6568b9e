# Global route, with repair on the routed estimates

source [file join [file dirname [info script]] common.tcl]

set ::scan_free 1
set ::clock_tree_built 1
read_stage cts {slow fast}
set_dont_use $dont_use
set reports [file dirname [stage_file route_global odb]]

# Horizontal layers carry the overflow and the vertical ones have room. The reserve
# stays at 25% on M2 and M3, where the router needs it for pin access, and is smaller
# above, where only vias pass and the M6 straps are already counted as blockages.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair, then a fresh route
# An incremental update after this much repair leaves the die crowded and reroutes
# every net anyway, so the stage routes again from scratch.
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 121
repair_timing -setup -setup_margin 0
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 0
set_dont_use $dont_use
detailed_placement
check_placement -verbose
connect_supplies
global_route -congestion_report_file $reports/congestion.rpt -verbose

check_vt_mix
report_clock_skew
report_stage route_global {estimate_parasitics -global_routing}
save_stage route_global 1
