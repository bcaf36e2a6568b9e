# Repair on the routed design: leftover scan-out drivers, clock slew, then timing with
# extraction and rerouting in each round

source [file join [file dirname [info script]] common.tcl]

# Timed as sign-off times the functional mode: scan_en held at 0, with the scan inputs
# still timed at the clk period.
set ::scan_free 0
set ::clock_tree_built 1
read_stage route_detail {slow fast}
set_dont_use $dont_use
unset_dont_use {HB*xp67_ASAP7_75t_*}
set block [ord::get_db_block]
set reports [file dirname [stage_file eco odb]]

# Leftover scan-out drivers
# Synthesis drives each scan_out from a tie through a buffer, and the stitch leaves that
# cone on a net that keeps the port's name. In the written netlist it reads as a second
# driver of the port, so the cone goes, wires and all.
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
        return 0
    }
    set output [lindex [$net getITerms] 0]
    set driver [$output getInst]
    if {![$output isOutputSignal] || ![regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]]} {
        return 0
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set removed 1
    foreach input $inputs {
        incr removed [remove_dead_driver $input]
    }
    return $removed
}

set leftovers {}
foreach net [$block getNets] {
    if {[string match "scan_out\\\[*" [$net getName]]} {
        lappend leftovers $net
    }
}
set removed 0
foreach net $leftovers {
    incr removed [remove_dead_driver $net]
}
puts "eco: $removed leftover scan-out cells removed"

# Clock slew and skew
# Clock pins may see 60 ps at the typical corner. Leaves that routing slowed past that
# are mended here, aiming at 45 ps at the slow corner. The routed tree is also evened
# out towards 30 ps of skew, because routing added up to 25 ps to the tree's own.
set rules $platform/rcx_patterns.rules
repair_routed_clock_slew $rules 45 30

# Timing, in two passes of repair, extraction and rerouting
repair_routed $rules $reports
check_route_rules $reports/eco_check.rpt
check_routed_wires

save_stage eco 1

extract_routed $rules
report_clock_skew
report_stage eco {}
