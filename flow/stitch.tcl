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
# The clk flops are cut by x into 15 groups of equal size, one a chain. Each chain runs
# north through the west half of its group and back south through the east half, so that
# it starts and ends at the south edge, where its scan pins are put.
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
    lappend chains [loop_order [lrange $core_order $start [expr {$start + $length - 1}]]]
    incr start $length
}
lappend chains [loop_order $ctrl_flops]

# A chain must not end on a synchronizer's first stage, whose output would reach a
# scan pin. Such a flop moves one place up the chain.
set ordered {}
foreach members $chains {
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index > 0 && [dict exists $first_stage [lindex $members $index]]} {incr index -1} {
        set previous [lindex $members [expr {$index - 1}]]
        lset members [expr {$index - 1}] [lindex $members $index]
        lset members $index $previous
    }
    if {[dict exists $first_stage [lindex $members end]]} {
        error "stitch: every flop of a chain is a first synchronizer stage"
    }
    lappend ordered $members
}
set chains $ordered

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

# Scan pins below the ends of their chains
# Each pin goes on the free M5 track of the south edge nearest to the x of its chain's
# first or last flop, clear of the pins already there.
set pin_pitch 0.576
set taken {}
foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]]} {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            if {[$box yMin] == [[$block getDieArea] yMin]} {
                lappend taken [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
}
lassign [lmap value [list [[$block getCoreArea] xMin] [[$block getCoreArea] xMax]] { um $value }] pin_x0 pin_x1
proc free_track {x} {
    global taken pin_pitch pin_x0 pin_x1
    set x [expr {round($x / 0.048) * 0.048}]
    for {set step 0} {$step < 2000} {incr step} {
        foreach candidate [list [expr {$x + $step * 0.048}] [expr {$x - $step * 0.048}]] {
            if {$candidate < $pin_x0 || $candidate > $pin_x1} {
                continue
            }
            set clear 1
            foreach other $taken {
                if {abs($other - $candidate) < $pin_pitch - 1e-6} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend taken $candidate
                return $candidate
            }
        }
    }
    error "stitch: no free track on the south edge near $x"
}
set index 0
foreach members $chains {
    foreach {port inst} [list "scan_in\[$index\]" [lindex $members 0] "scan_out\[$index\]" [lindex $members end]] {
        set x [free_track [um [lindex [centre $inst] 0]]]
        place_pin -pin_name $port -layer M5 -location [list $x 0] -force_to_die_boundary
    }
    incr index
}

set report [open [file dirname [stage_file stitch odb]]/scan_chains.rpt w]
puts $report "chain clock length first last"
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
    incr index
}
close $report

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
