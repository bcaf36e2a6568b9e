# Global placement

source [file join [file dirname [info script]] common.tcl]

read_stage scan_swap
set_dont_use $dont_use

global_placement -timing_driven -density $::env(PLACE_DENSITY) -skip_io

report_stage gplace
save_stage gplace 1
