# Scan chains re-ordered along the clock tree, sourced by cts.tcl once the trees stand

set block [ord::get_db_block]

proc link_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_link_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Scan flops whose SI a net reaches, through buffers and inverters
proc next_on_chain {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI"} {
            lappend found $inst
        } elseif {[is_link_repeater $inst] && $pin eq "A"} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[next_on_chain $output]
            }
        }
    }
    return $found
}

proc leaf_of {inst} {
    [link_driver [[$inst findITerm CLK] getNet]] getInst
}

proc leaf_changes {members} {
    set count 0
    foreach previous [lrange $members 0 end-1] inst [lrange $members 1 end] {
        if {[leaf_of $previous] ne [leaf_of $inst]} {
            incr count
        }
    }
    return $count
}

# Chains as the stitch left them
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    while {1} {
        set next [next_on_chain $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            error "scan order: chain $index forks after [llength $members] flops"
        }
        lappend members [lindex $next 0]
        set net [[[lindex $next 0] findITerm QN] getNet]
    }
    if {[llength $members] < 2} {
        error "scan order: chain $index has [llength $members] flops"
    }
    lappend chains $members
}

# New order
# Each chain keeps its flops and both ends, so the stitch's chain report still holds.
# The inner flops are grouped by the leaf buffer that clocks them. The group of the
# first flop's leaf comes first and that of the last flop's leaf last, the others in a
# loop by their centre (north through the west half, back south through the east half),
# and each group is walked from flop to nearest flop. A link between two leaves sees
# their skew, and at the fast corner most such links needed hold buffers.
proc loop_by_centre {groups} {
    set keyed {}
    dict for {leaf insts} $groups {
        set sum_x 0
        set sum_y 0
        foreach inst $insts {
            lassign [centre $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        lappend keyed [list $leaf [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
    }
    set sorted [lsort -integer -index 1 $keyed]
    set half [expr {[llength $sorted] / 2}]
    set west [lsort -integer -increasing -index 2 [lrange $sorted 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $sorted $half end]]
    lmap item [concat $west $east] { lindex $item 0 }
}

proc nearest_walk {insts from} {
    set order {}
    lassign [centre $from] x y
    while {[llength $insts]} {
        set best 0
        set best_distance -1
        set index 0
        foreach inst $insts {
            lassign [centre $inst] inst_x inst_y
            set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $insts $best]
        lappend order $inst
        lassign [centre $inst] x y
        set insts [lreplace $insts $best $best]
    }
    return $order
}

proc tree_order {members} {
    set first [lindex $members 0]
    set last [lindex $members end]
    set groups [dict create]
    foreach inst [lrange $members 1 end-1] {
        dict lappend groups [leaf_of $inst] $inst
    }
    set head [leaf_of $first]
    set tail [leaf_of $last]
    set inner [dict remove $groups $head $tail]
    set leaves [loop_by_centre $inner]
    if {[dict exists $groups $head]} {
        set leaves [linsert $leaves 0 $head]
    }
    if {$tail ne $head && [dict exists $groups $tail]} {
        lappend leaves $tail
    }
    set order [list $first]
    foreach leaf $leaves {
        lappend order {*}[nearest_walk [dict get $groups $leaf] [lindex $order end]]
    }
    lappend order $last
}

# Relinking
# Each SI is moved straight onto the QN net of its new predecessor. Buffers and
# inverters that placement repair put into the old links are removed once they drive
# nothing.
proc drop_unloaded {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return 0
        }
    }
    set driver [link_driver $net]
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return 0
    }
    set inst [$driver getInst]
    if {![is_link_repeater $inst]} {
        return 0
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    expr {1 + ($input eq "NULL" ? 0 : [drop_unloaded $input])}
}

set report [open [file dirname [stage_file cts odb]]/scan_order.rpt w]
puts $report "chain length leaves leaf_changes_before leaf_changes_after"
set before 0
set after 0
set released {}
set index 0
foreach members $chains {
    set order [tree_order $members]
    if {[llength $order] != [llength $members] || [lsort $order] ne [lsort $members]} {
        error "scan order: chain $index lost or gained flops"
    }
    foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
        set si [$inst findITerm SI]
        set link [[$previous findITerm QN] getNet]
        if {[$si getNet] ne $link} {
            lappend released [[$si getNet] getName]
            $si disconnect
            $si connect $link
        }
    }
    set leaves [llength [lsort -unique [lmap inst $members { leaf_of $inst }]]]
    set changes_before [leaf_changes $members]
    set changes_after [leaf_changes $order]
    puts $report "$index [llength $order] $leaves $changes_before $changes_after"
    incr before $changes_before
    incr after $changes_after
    incr index
}
close $report

set removed 0
foreach name [lsort -unique $released] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        incr removed [drop_unloaded $net]
    }
}
puts "scan order: $index chains, links between leaves $before before and $after after, $removed repeaters removed"
