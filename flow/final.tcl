# Final database, DEF and netlist, with timing on extracted parasitics

source [file join [file dirname [info script]] common.tcl]

set ::scan_free 0
set ::clock_tree_built 1
read_stage fill {slow fast}

connect_supplies
save_stage final 1
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $fillers [stage_file final v]

extract_routed $platform/rcx_patterns.rules
report_clock_skew
report_stage final {}
