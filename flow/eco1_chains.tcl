# Scan chain order and flop places of the released layout, for the ECO's scan netlist

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

read_views slow
read_db $::env(ECO_RELEASED_DB)
set chains [scan_chains]
write_scan_chains $chains $::env(ECO_CHAIN_REPORT) $::env(ECO_CHAIN_ORDER)
puts "eco chains: [llength $chains] chains of the released layout"
