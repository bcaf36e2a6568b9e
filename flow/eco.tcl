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

# Runs over the bus plan
# The plan allows 121 um from a driver to a pin, and the placement and tree stages repair
# to that length. The routed repair places its new buffers for timing alone, and in
# release 3.1.1's first layout one of them drove a clock gate enable 121.9 um away. Every
# load past the limit gets a plan repeater half way, and the edit is routed on its own.
set run_limit [dbu 121]
set run_repeater BUFx6f_ASAP7_75t_L
set far_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $run_limit} {
            lappend far $iterm
        }
    }
    if {[llength $far]} {
        lappend far_nets [list $driver $far]
    }
}
if {[llength $far_nets]} {
    open_routed_edits
    foreach item $far_nets {
        lassign $item driver far
        lassign [$driver getAvgXY] found driver_x driver_y
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach iterm $far {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set mid_x [um [expr {($driver_x + $sum_x / [llength $far]) / 2}]]
        set mid_y [um [expr {($driver_y + $sum_y / [llength $far]) / 2}]]
        set repeater [insert_buffer -buffer_cell $run_repeater -load_pins $pins -location [list $mid_x $mid_y]]
        puts [format "eco: %s drives %d pin(s) past 121 um, repeater %s at (%.1f, %.1f)" \
            [[$driver getNet] getName] [llength $far] [get_full_name $repeater] $mid_x $mid_y]
    }
    puts "eco: runs over the plan mended: [route_routed_edits $reports]"
}
puts "eco: [llength $far_nets] net(s) with a load past 121 um"

check_route_rules $reports/eco_check.rpt
check_routed_wires

save_stage eco 1

extract_routed $rules
report_clock_skew
report_stage eco {}
