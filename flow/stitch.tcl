# Scan stitch by location, and the scan_en buffer tree

source [file join [file dirname [info script]] common.tcl]

read_stage spares

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
set ctrl_chain 15

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Flop behind a data net, through buffers and inverters
proc source_flop {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
            if {$net eq "NULL"} {
                return ""
            }
        } else {
            return $inst
        }
    }
    return ""
}

# Scan flops by clock, and the first stages of synchronizers
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set root [clock_root [$inst findITerm CLK]]
        if {$root ni {clk ctrl_clk}} {
            error "stitch: [$inst getName] is clocked by '$root'"
        }
        dict set domain $inst $root
        lappend flops $inst
    }
}
set first_stage [dict create]
foreach inst $flops {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set source [source_flop $net]
    if {$source ne "" && [dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
        dict set first_stage $inst 1
    }
}
puts "stitch: [llength $flops] scan flops, [dict size $first_stage] first synchronizer stages"

# Order by location
# The clk flops are cut by x into 15 groups of equal size, one a chain. The scan pins
# are fixed by the floorplan, so each chain starts at the flop of its group nearest its
# scan_in and ends at the one nearest its scan_out. The flops between run north through
# the west half of the group and back south through the east half.
proc by_x {insts} {
    set keyed [lmap inst $insts { list [lindex [centre $inst] 0] $inst }]
    lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }
}
proc by_y {insts descending} {
    set keyed [lmap inst $insts { list [lindex [centre $inst] 1] $inst }]
    set order [expr {$descending ? "-decreasing" : "-increasing"}]
    lmap item [lsort -integer $order -index 0 $keyed] { lindex $item 1 }
}
proc loop_order {insts} {
    set sorted [by_x $insts]
    set half [expr {[llength $sorted] / 2}]
    concat [by_y [lrange $sorted 0 [expr {$half - 1}]] 0] [by_y [lrange $sorted $half end] 1]
}
proc pin_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain must not end on a synchronizer's first stage, whose output would reach a
# scan pin, so no such flop is taken as the last one.
proc nearest {insts pin {first ""}} {
    global first_stage
    lassign [pin_centre $pin] pin_x pin_y
    set best ""
    set best_distance 0
    foreach inst $insts {
        if {$first ne "" && ($inst eq $first || [dict exists $first_stage $inst])} {
            continue
        }
        lassign [centre $inst] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "stitch: no flop can end the chain of $pin"
    }
    return $best
}
proc pinned_order {insts index} {
    set first [nearest $insts "scan_in\[$index\]"]
    set last [nearest $insts "scan_out\[$index\]" $first]
    set inner [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $insts $first] $last]
    concat [list $first] [loop_order $inner] [list $last]
}

set core_flops {}
set ctrl_flops {}
foreach inst $flops {
    if {[dict get $domain $inst] eq "clk"} {
        lappend core_flops $inst
    } else {
        lappend ctrl_flops $inst
    }
}
set core_order [by_x $core_flops]
set chains {}
set clk_chains [expr {$chain_count - 1}]
set start 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set length [expr {[llength $core_order] / $clk_chains + ($chain < [llength $core_order] % $clk_chains)}]
    lappend chains [pinned_order [lrange $core_order $start [expr {$start + $length - 1}]] $chain]
    incr start $length
}
lappend chains [pinned_order $ctrl_flops $ctrl_chain]

# Wiring
# SDFH stores the complement of SI, so every stage inverts. The shift data is still
# known, and the shift test accounts for it.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
proc release_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set tie [[lindex [$net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

set report [open [file dirname [stage_file stitch odb]]/scan_chains.rpt w]
puts $report "chain clock length first last"
set ends [open [file dirname [stage_file stitch odb]]/scan_ends.rpt w]
puts $ends "chain pin flop distance_um"
set index 0
foreach members $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $members {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
            $qn connect $previous
        }
    }
    release_port "scan_out\[$index\]"
    [$block findBTerm "scan_out\[$index\]"] connect $previous
    set clock [dict get $domain [lindex $members 0]]
    puts $report "$index $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    puts "stitch: chain $index on $clock, [llength $members] flops"
    foreach pin [list "scan_in\[$index\]" "scan_out\[$index\]"] inst [list [lindex $members 0] [lindex $members end]] {
        lassign [pin_centre $pin] pin_x pin_y
        lassign [centre $inst] x y
        puts $ends [format "%d %s %s %.1f" $index $pin [$inst getName] [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]]
    }
    incr index
}
close $report
close $ends

# scan_en tree
# Loads are split by location into groups of at most 24 behind one buffer, and the
# buffers again into groups of at most 12, up to a single buffer at the port.
set enable_net [port_net scan_en]
set loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
proc place_of {item} {
    if {[string match *dbITerm* $item]} {
        return [centre [$item getInst]]
    }
    return [centre $item]
}
proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items { lindex [place_of $item] 0 }]
    set ys [lmap item $items { lindex [place_of $item] 1 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set keyed [lmap item $items { list [lindex [place_of $item] $axis] $item }]
    set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_groups [lrange $sorted $half end] $limit]
}
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set level 0
set fanout 24
set count 0
while {[llength $loads] > 1} {
    set drivers {}
    foreach group [split_groups $loads $fanout] {
        set name "scan_en_tree_${level}_$count"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign [place_of $item] x y
            incr sum_x $x
            incr sum_y $y
            if {[string match *dbITerm* $item]} {
                $item disconnect
                $item connect $net
            } else {
                [$item findITerm A] disconnect
                [$item findITerm A] connect $net
            }
        }
        [$buffer findITerm A] connect $enable_net
        $buffer setLocation [expr {$sum_x / [llength $group] - [$buffer_master getWidth] / 2}] \
            [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend drivers $buffer
        incr count
    }
    puts "stitch: scan_en level $level, [llength $drivers] buffers"
    set loads $drivers
    set fanout 12
    incr level
}

connect_supplies
save_stage stitch 1
