# Metal-only ECO of release 2.2 on the final database of release 2.1
#
# The plan (flow/eco2_plan.py) names the spare cells that take the patch and every pin's
# new net. No cell is added, removed, resized or moved. Only the nets that gain or lose a
# pin lose their wires, and the router puts them back on M2 to M7.

source [file join [file dirname [info script]] common.tcl]

set ::scan_free 0
set ::clock_tree_built 1
read_views {slow fast}
read_db $::env(ECO_BASE_DB)
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports [file dirname [stage_file eco odb]]
source $::env(ECO_PLAN)

# Cells of the base, fill and taps included
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Rewiring
global_route -start_incremental

foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name is already in the base"
    }
    odb::dbNet_create $block $name
}

# The spares are locked against repair, and stay so once they serve.
set used {}
foreach connection $eco_connections {
    set inst [$block findInst [lindex $connection 0]]
    if {$inst ne "NULL" && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        dict set used [$inst getName] 1
    }
}

set touched {}
set locked_nets {}
foreach connection $eco_connections {
    lassign $connection inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: the base has no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "eco: the base has no net $net_name"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        if {[$old isDoNotTouch]} {
            $old setDoNotTouch 0
            dict set locked_nets [$old getName] 1
        }
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net_name 1
}

# A spare's pins must all have left its tie net, so that no input of a used spare floats
# at a tie that another spare may later give up.
foreach connection $eco_connections {
    set inst [$block findInst [lindex $connection 0]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_*_tie [[$iterm getNet] getName]]} {
            error "eco: [$inst getName]/[[$iterm getMTerm] getName] is still tied off"
        }
    }
}

foreach name [dict keys $used] {
    [$block findInst $name] setDoNotTouch 1
}
foreach name [dict keys $locked_nets] {
    [$block findNet $name] setDoNotTouch 1
}

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $eco_connections] pins rewired, [dict size $touched] nets to route"

global_route -end_incremental
detailed_route -output_drc $reports/eco2_route_drc.rpt -verbose 0
check_routed_wires
check_route_rules $reports/eco2_check.rpt

# The base must be untouched: every cell with its master, place and orientation.
set counts [dict create added 0 removed 0 resized 0 moved 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        dict incr counts added
        continue
    }
    lassign [dict get $base_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        dict incr counts resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        dict incr counts moved
    }
}
dict for {name entry} $base_cells {
    if {[$block findInst $name] eq "NULL"} {
        dict incr counts removed
    }
}
puts "eco: cells added [dict get $counts added], removed [dict get $counts removed],\
    resized [dict get $counts resized], moved [dict get $counts moved]"
dict for {kind count} $counts {
    if {$count > 0} {
        error "eco: a metal-only ECO changed the base cells"
    }
}

# Routed length of each rewired net, longest first
set lengths {}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        error "eco: net $name has no wire after routing"
    }
    lappend lengths [list $name [um [$wire getLength]]]
}
set report [open $reports/eco2_nets.rpt w]
puts $report "net routed_um"
foreach entry [lsort -real -decreasing -index 1 $lengths] {
    puts $report [format "%s %.2f" {*}$entry]
}
close $report
puts [format "eco: longest rewired net %s, %.1f um" {*}[lindex [lsort -real -decreasing -index 1 $lengths] 0]]

save_stage eco 1

# Timing of the patched layout, with the released slack as the bar
extract_routed $platform/rcx_patterns.rules
report_checks -through [get_pins -of_objects [get_nets $eco_released_net]] -path_delay max -corner slow \
    -format full_clock_expanded -fields {slew cap fanout} > $reports/eco2_patch_setup.rpt
report_checks -through [get_pins -of_objects [get_nets $eco_released_net]] -path_delay min -corner fast \
    -format full_clock_expanded -fields {slew cap fanout} > $reports/eco2_patch_hold.rpt
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_stage eco {}
