# Filler cells in every gap of the rows

source [file join [file dirname [info script]] common.tcl]

read_stage eco

# Plain fillers only, because decap cells placed after routing can break spacing to the
# wires. Each threshold has its own, and a gap takes the kind of its neighbours.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
connect_supplies
save_stage fill
