# Constraints of one mode on the final database, written back as plain SDC

source [file join [file dirname [info script]] common.tcl]

# Every session loads the slow corner alone, as the sign-off run does when it fixes the
# port budgets. Loaded with the fast corner too, the writer took another reference pin on
# the ECO's database, and port slacks moved by up to 3 ps.
set corners [expr {[info exists ::env(SDC_CORNERS)] ? $::env(SDC_CORNERS) : "slow"}]
read_views $corners
read_db [stage_file final odb]

# The reference pins follow the clock arrivals, so the SDC is read on the extracted wires
# with the tree built, as at sign-off.
extract_routed $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

if {[info exists ::env(SDC_OUT)]} {
    write_sdc -no_timestamp $::env(SDC_OUT)
}

# Worst slack of each path group
# Over the whole design, and on the paths from the inputs and to the outputs, whose
# delays count from the reference pins.
set slacks {}
foreach side {max min} {
    foreach {paths objects} [list all {} inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
        with_output_to_variable table {
            report_checks -path_delay $side {*}$objects -format slack_only -digits 3
        }
        foreach {line group slack} [regexp -all -inline -line {^(\S.*\S)\s+(-?\d+\.\d+)$} $table] {
            dict set slacks "$side $paths $group" $slack
        }
    }
}
if {![dict size $slacks]} {
    error "no slack found in the reports"
}

if {[info exists ::env(SDC_SLACKS_WRITE)]} {
    set handle [open $::env(SDC_SLACKS_WRITE) w]
    puts $handle $slacks
    close $handle
}

# The written SDC must time every group as its source does, to within 1 ps.
if {[info exists ::env(SDC_SLACKS_AGAINST)]} {
    set handle [open $::env(SDC_SLACKS_AGAINST)]
    set source [string trim [read $handle]]
    close $handle
    if {[lsort [dict keys $source]] ne [lsort [dict keys $slacks]]} {
        error "the path groups differ from the source's: [lsort [dict keys $source]] against [lsort [dict keys $slacks]]"
    }
    set apart {}
    dict for {key slack} $slacks {
        set expected [dict get $source $key]
        puts "slack $key: $expected with the source, $slack written"
        if {abs($slack - $expected) > 1.0} {
            lappend apart $key
        }
    }
    if {[llength $apart]} {
        error "the written SDC moves the slack of [join $apart {, }] by more than 1 ps"
    }
}
