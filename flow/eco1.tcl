# Functional ECO of release 1.1 on the routed database of release 1.0
#
# This is a base-layer ECO, because the released layout has no spare cells. The patched
# RTL's scan netlist replaces the released one where registers, macros or ports see
# another signal. Every released cell that still serves keeps its place, the new cells are
# legalized around them, only the changed nets are rerouted, and the result goes on to
# the released fill and final stages.

source [file join [file dirname [info script]] common.tcl]
source $::env(ECO_HOOKS)

set ::scan_free 0
set ::clock_tree_built 1
read_views {slow fast}
read_db $::env(ECO_RELEASED_DB)
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports [file dirname [stage_file eco odb]]

# Released cells, fillers aside
set released {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master]} {
        dict set released [$inst getName] [list $master [$inst getLocation]]
    }
}
remove_fillers

# Netlist update
global_route -start_incremental
eco_update_netlist $::env(ECO_SCAN_NETLIST)

# New cells are legalized with every released cell locked in its place.
set added {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend added $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Scan stitch of the new flops
# Each new flop comes with its scan input tied low. It joins the chain of its clock right
# after the nearest released flop (the last flop of a chain aside, which drives its port),
# and the flop that followed takes its scan data from the new one. Wires of every net that gains or loses a pin go, so that the router redoes them.
source [file join [file dirname [info script]] scan_trace.tcl]
set chains [scan_chains]
set in_chain {}
foreach chain $chains {
    foreach flop [lrange [lindex $chain 3] 0 end-1] {
        dict set in_chain [$flop getName] [lindex $chain 1]
    }
}

proc scan_successor {flop} {
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set next [scan_successor_through [[$inst findITerm Y] getNet]]
            if {$next ne ""} {
                return $next
            }
        }
    }
    return ""
}

proc scan_successor_through {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set next [scan_successor_through [[$inst findITerm Y] getNet]]
            if {$next ne ""} {
                return $next
            }
        }
    }
    return ""
}

proc wires_go {net} {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set new_flops {}
foreach inst $added {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend new_flops $inst
    }
}
foreach flop $new_flops {
    set si [$flop findITerm SI]
    set tie_net [$si getNet]
    set clock [scan_clock $flop]
    lassign [centre $flop] x y
    set best ""
    set best_distance 0
    dict for {name chain_clock} $in_chain {
        if {$chain_clock ne $clock} {
            continue
        }
        lassign [centre [$block findInst $name]] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "new flop [$flop getName] on $clock has no chain"
    }
    set previous [$block findInst $best]
    set next_si [scan_successor $previous]
    set previous_qn [[$previous findITerm QN] getNet]
    set flop_qn [[$flop findITerm QN] getNet]
    $si disconnect
    $si connect $previous_qn
    wires_go $previous_qn
    if {$next_si eq ""} {
        error "released flop $best has no scan successor"
    }
    set old [$next_si getNet]
    $next_si disconnect
    $next_si connect $flop_qn
    wires_go $old
    wires_go $flop_qn
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    odb::dbNet_destroy $tie_net
    dict set in_chain [$flop getName] $clock
    puts [format "eco: [$flop getName] joins the %s chain after $best, %.1f um away" $clock [um $best_distance]]
}

# Hold buffers left without a load by a new stitch
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            wires_go $input
            set swept 1
        }
    }
}

# Incremental routing of the changed nets
global_route -end_incremental
detailed_route -output_drc $reports/eco1_route_drc.rpt -verbose 0 -droute_time_limit 600

# Routed repair, only where the ECO left a path short of the released flow's margins
# of 3 ps for setup and 5 ps for hold
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps after routing" $setup $hold]
if {$setup < 3 || $hold < 5} {
    eco_repair $reports
}
detailed_route -check_only -output_drc $reports/eco1_check.rpt
check_placement -verbose
check_vt_mix

# Counts against the released layout
set counts [dict create added 0 removed 0 resized 0 moved 0]
set changes [open $reports/eco1_cells.rpt w]
puts $changes "change cell master"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $released $name]} {
        dict incr counts added
        puts $changes "added $name $master"
        continue
    }
    lassign [dict get $released $name] old_master old_location
    if {$old_master ne $master} {
        dict incr counts resized
        puts $changes "resized $name $old_master->$master"
    }
    if {$old_location ne [$inst getLocation]} {
        dict incr counts moved
        puts $changes "moved $name $master"
    }
}
dict for {name entry} $released {
    if {[$block findInst $name] eq "NULL"} {
        dict incr counts removed
        puts $changes "removed $name [lindex $entry 0]"
    }
}
close $changes
puts "eco: cells added [dict get $counts added], removed [dict get $counts removed],\
    resized [dict get $counts resized], moved [dict get $counts moved]"

# Scan chains of the patched layout, for the scan shift check
source [file join [file dirname [info script]] scan_trace.tcl]
write_scan_chains [scan_chains] $reports/scan_chains.rpt $reports/scan_chains.order

save_stage eco 1
report_stage eco {}
