# Clock trees, SRAM clock leaves, and repair at the slow and fast corners

source [file join [file dirname [info script]] common.tcl]

set ::scan_free 1
set ::clock_tree_built 0
read_stage place {slow fast}
set_dont_use $dont_use
set block [ord::get_db_block]

# SRAM clock gates off the tree
# Every SRAM clock pin is driven by a clock gate of its own. Left on, the tree builder
# gives each gate a branch of its own with another insertion, and the difference turns
# into hold buffers at every SRAM input, so the gates are connected after the tree.
proc sram_gate {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return [$driver getInst]
        }
    }
    return ""
}

set sram_gates {}
foreach inst [macro_insts] {
    foreach pin {clk wclk rclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set gate [sram_gate $iterm]
        if {$gate eq ""} {
            error "cts: [$inst getName]/$pin has no clock gate of its own"
        }
        set gate_clock [$gate findITerm CLK]
        lappend sram_gates $gate $iterm [$gate_clock getNet]
        $gate_clock disconnect
    }
}
puts "cts: [expr {[llength $sram_gates] / 3}] SRAM clock gates taken off"

# Trees
# The tree is built of SLVT buffers. In LVT the routed insertion of clk came out at
# 304 ps, over the 300 ps of the tree targets.
set clock_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# The tree builder aims at 20 ps of skew, because routing and the routed repair added
# up to 25 ps to the 30 ps that it reached with a 30 ps aim, over the 40 ps target.
build_clock_trees BUFx12f_ASAP7_75t_SL $clock_cells 20 60

# SRAM clock gates at the leaves
# Each gate stands in for a leaf buffer of the nearest flops: it is driven from the net
# that drives that leaf buffer, so the SRAM clock pin sees about the insertion of the
# flops there. The gate must drive the 25 fF of the pin in about a leaf buffer's delay.
# The x2 gave 86 ps of slew at the typical corner, and the x4 came 5 to 20 ps after the
# flops of its leaf at the slow corner, so the gate is the x8 with its own clock driver.
set sram_gate_cell ICGx8DC_ASAP7_75t_SL
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc leaf_drivers {net} {
    set leaves {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[is_repeater $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            set below [leaf_drivers [$output getNet]]
            if {[llength $below]} {
                lappend leaves {*}$below
            } else {
                lappend leaves $inst
            }
        } else {
            incr sinks
        }
    }
    if {$sinks && ![llength $leaves]} {
        return {}
    }
    return $leaves
}

set leaf_count 0
set sram_leaves {}
foreach {gate iterm net} $sram_gates {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set nearest ""
    set best 0
    foreach leaf [lsort -unique [leaf_drivers $net]] {
        lassign [centre $leaf] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
    if {$nearest eq ""} {
        [$gate findITerm CLK] connect $net
        puts "cts: [$gate getName] stays on [$net getName]"
        continue
    }
    [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
    lappend sram_leaves $gate $iterm $nearest

    # Placed just outside the halo, on the side the pins face
    set master [$gate getMaster]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - [dbu 2.5] - [$master getWidth]}]
    } else {
        set x [expr {[$box xMax] + [dbu 2.5]}]
    }
    $gate setLocation $x $pin_y
    $gate setPlacementStatus PLACED
    incr leaf_count
}
puts "cts: $leaf_count SRAM clock gates at the leaves"
connect_supplies

# Timing after the tree
# Port budgets follow the mean arrival at the registers, so the constraints are read
# again now that the tree stands.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# SRAM clock gates against the flops around them
# Most flops sit behind a gate that synthesis inferred, one gate delay below their leaf
# buffer, so an SRAM gate at the leaf's input can reach its pin well before them. A gate
# whose pin comes earlier than the mean of the flops within 15 um by more than half the
# leaf buffer's delay is moved to the leaf buffer's output.
proc clock_arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

set flop_clocks {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [centre $inst] x y
        lappend flop_clocks [list $x $y [$inst findITerm CLK]]
    }
}
set moved 0
set moved_gates {}
foreach {gate iterm leaf} $sram_leaves {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set arrivals {}
    foreach flop $flop_clocks {
        lassign $flop x y clock
        if {abs($x - $pin_x) + abs($y - $pin_y) <= [dbu 15]} {
            lappend arrivals [clock_arrival $clock]
        }
    }
    if {![llength $arrivals]} {
        continue
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set early [expr {$target - [clock_arrival $iterm]}]
    set leaf_delay [expr {[clock_arrival [$leaf findITerm Y]] - [clock_arrival [$leaf findITerm A]]}]
    if {$early > $leaf_delay / 2} {
        set clock [$gate findITerm CLK]
        $clock disconnect
        $clock connect [[$leaf findITerm Y] getNet]
        incr moved
        lappend moved_gates [$gate getName]
        puts [format "cts: %s moved below %s, its pin %.1f ps before %d flops" \
            [$gate getName] [$leaf getName] $early [llength $arrivals]]
    }
}
puts "cts: $moved SRAM clock gates moved below their leaf buffer"
estimate_parasitics -placement

# Late branches
# The builder balances the flops and leaves the gates below it alone, so at 832 ps a few
# branches came out 25 to 35 ps after the mean: the SRAM pins of two working-buffer banks
# and six flops behind an inferred gate on a second leaf buffer of their own. Such a
# branch gets the largest buffer at its leaf, and a late SRAM gate takes the input of its
# leaf buffer's driver instead, one level up, in two rounds, so that the sinks stay within
# the 40 ps of skew. A gate that the step above moved below its leaf stays there.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set sink_pins {}
foreach flop $flop_clocks {
    lappend sink_pins [lindex $flop 2]
}
foreach {gate iterm leaf} $sram_leaves {
    lappend sink_pins $iterm
}
set leaf_cell BUFx12f_ASAP7_75t_SL
for {set round 1} {$round <= 2} {incr round} {
    set arrivals [lmap pin $sink_pins { clock_arrival $pin }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set resized {}
    set raised 0
    foreach pin $sink_pins arrival $arrivals {
        if {$arrival < $mean + 20} {
            continue
        }
        set driver [net_driver [$pin getNet]]
        if {$driver eq ""} {
            continue
        }
        set master [[$driver getMaster] getName]
        if {[string match ICGx8DC* $master]} {
            if {[$driver getName] in $moved_gates} {
                continue
            }
            # An SRAM gate: one level up the tree
            set clock [$driver findITerm CLK]
            set leaf [net_driver [$clock getNet]]
            if {$leaf ne "" && [is_repeater $leaf]} {
                $clock disconnect
                $clock connect [[$leaf findITerm A] getNet]
                incr raised
            }
            continue
        }
        if {[string match ICG* $master]} {
            set driver [net_driver [[$driver findITerm CLK] getNet]]
        }
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]
            && [[$driver getMaster] getName] ne $leaf_cell && [$driver getName] ni $resized} {
            $driver swapMaster [[ord::get_db] findMaster $leaf_cell]
            lappend resized [$driver getName]
        }
    }
    puts [format "cts: late branches, round %d: mean %.1f ps, %d leaf buffers made %s, %d SRAM gates one level up" \
        $round $mean [llength $resized] $leaf_cell $raised]
    estimate_parasitics -placement
}
# Common trunk
# Every sink of a clock lies behind the buffers from its pin down to the first branch,
# so their delay adds to the insertion and serves no skew. In release 3.1.1's first
# layout the builder left a BUFx4 there that took 51 ps to drive two branches 60 um
# away, and the insertion came out at 306 ps. These buffers get the largest tree cell.
foreach clock_port {clk ctrl_clk} {
    set net [[$block findBTerm $clock_port] getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![is_repeater $inst] || [$inst findITerm Y] eq "NULL"} {
            break
        }
        if {[[$inst getMaster] getName] ne $leaf_cell} {
            puts "cts: [$inst getName] on the trunk of $clock_port made $leaf_cell"
            $inst swapMaster [[ord::get_db] findMaster $leaf_cell]
        }
        set net [[$inst findITerm Y] getNet]
    }
}
estimate_parasitics -placement

report_clock_latency
report_clock_skew
detailed_placement

# Scan chains along the tree
source [file join [file dirname [info script]] scan_order.tcl]

# Repair
# The HB delay cells are barred with the other xp cells, but hold repair needs them.
# Hold is repaired to zero slack here, and the routed repair adds the margin.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 121
repair_timing -setup -setup_margin 10
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 0
set_dont_use $dont_use
repair_timing -setup -setup_margin 0

detailed_placement
check_placement -verbose
connect_supplies
check_vt_mix

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_stage cts
save_stage cts 1
