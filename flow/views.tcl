# Hand-off views of the final database, one kind of view a session

source [file join [file dirname [info script]] common.tcl]

set views $::env(VIEWS_DIR)
file mkdir $views
set view $::env(VIEW)

# Abstract
# Every layer that the block uses is blocked over the whole outline, since the chip
# routes nothing across the block. The pins keep their routed shapes on M5, M8 and M9.
if {$view eq "abstract"} {
    read_db [stage_file final odb]
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    exit
}

# Netlists, without and with the physical cells
if {$view eq "netlist"} {
    read_db [stage_file final odb]
    write_verilog -remove_cells {TAPCELL* FILLER*} $views/$design.v
    write_verilog -include_pwr_gnd $views/$design.physical.v
    exit
}

# Timing model and parasitics of one corner
# Each corner has a session of its own, because with both loaded the fast model takes
# clock-to-output times from the slow corner.
set corner [dict get {SS slow FF fast} $view]
read_views $corner
read_db [stage_file final odb]

# The flow's own extraction with the kit's rules, as in the final stage. The kit has one
# RC set, so both corners get the same parasitics.
extract_routed $platform/rcx_patterns.rules
write_spef $views/${design}_$view.spef

# SDC_FILE is the Makefile's copy of the functional SDC without its driving cell. It is
# read on the routed wires, as at sign-off, because its port budgets follow the tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
