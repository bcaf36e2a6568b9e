# Detailed route

source [file join [file dirname [info script]] common.tcl]

set ::scan_free 1
set ::clock_tree_built 1
read_stage route_global {slow fast}
set_dont_use $dont_use
set reports [file dirname [stage_file route_detail odb]]

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_routed_wires

# The database and DEF are written before extraction, which drops the router's patches.
save_stage route_detail 1

extract_routed $platform/rcx_patterns.rules
report_clock_skew
report_stage route_detail {}
