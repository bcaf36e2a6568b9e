# Checks that stop CI after global placement and stitching: constraints that match
# nothing, unconstrained endpoints, illegal macros and unconnected supplies.

source [file join [file dirname [info script]] common.tcl]

read_views
read_db [stage_file stitch odb]
set reports [file dirname [stage_file ci odb]]
set mode $::env(CI_MODE)

# Every query of the constraints must find something.
namespace eval ::ci {
    variable empty {}
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::ci::$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::ci::QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::ci::empty "QUERY $args"
        }
        return $found
    }]
}
set ::clock_tree_built 0
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

set failures {}
set report [open $reports/flow_ci.$mode.rpt w]
puts $report "mode $mode"
proc result {name problems} {
    global failures report
    if {[llength $problems]} {
        lappend failures $name
        puts $report "FAIL $name: [llength $problems]"
        foreach problem [lrange $problems 0 19] {
            puts $report "     $problem"
        }
    } else {
        puts $report "pass $name"
    }
}

result "constraints that match nothing" $::ci::empty

# Unconstrained endpoints and ports without delays
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops > $reports/check_setup.$mode.rpt
set text [open $reports/check_setup.$mode.rpt]
set problems [lsearch -all -inline -not -exact [split [string trim [read $text]] \n] ""]
close $text
result "unconstrained endpoints and unclocked pins" $problems

# Macros: placed, fixed, inside the core, on their grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [macro_insts]
set problems {}
if {[llength $macros] != 15} {
    lappend problems "[llength $macros] macros, not 15"
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend problems "$name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    if {[$box yMin] % [dbu 0.048] != 0} {
        lappend problems "$name is off the M4 track grid"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
}
result "illegal macros" $problems

# Supplies: every supply pin on its net, and each grid whole. The cells are not on their
# rows before detailed placement, so the grid is checked as at the floorplan.
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt} message]} {
        lappend problems "$net: $message"
    }
}
result "unconnected supplies" $problems

close $report
if {[llength $failures]} {
    error "flow-ci, $mode mode: [join $failures {, }]"
}
