# Scan netlist of the patched RTL: the synthesized netlist with its flops swapped for
# scan flops and stitched in the chain order of the released layout

source [file join [file dirname [info script]] common.tcl]

set netlist $::env(ECO_SYNTH_NETLIST)
set order_file $::env(ECO_CHAIN_ORDER)
set scan_netlist $::env(ECO_SCAN_NETLIST)

read_views slow
read_verilog $netlist
link_design $design
set db [ord::get_db]
set block [ord::get_db_block]

# Chain order of the released layout
set released {}
set chain_of {}
foreach line [split [string trim [read [set in [open $order_file]]]] \n] {
    lassign [split $line " "] index clock name
    dict lappend released $index $name
    dict set chain_of $name $index
    dict set clock_of_chain $index $clock
}
close $in

# Scan flop swap
# As in the released flow: every flop but the reset synchronizer stages becomes its SDFH
# twin, with SE on scan_en.
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    return $flop
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[123])_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$vt]
    set flop [replace_master $inst $twin]
    [$flop findITerm SE] connect $scan_enable
    dict set flops [$flop getName] $flop
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![string match SDFH* $master] && ![string match DFFASRHQN* $master]} {
        error "flop [$inst getName] ($master) has no scan twin"
    }
}

# New flops
# A flop that the released layout lacks has its scan input tied low here. The ECO stage
# stitches it into the chain of its nearest released flop once it has a place.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set added 0
dict for {name flop} $flops {
    if {[dict exists $chain_of $name]} {
        continue
    }
    set tie [odb::dbInst_create $block $tie_master "${name}_scan_tie"]
    set low [odb::dbNet_create $block "${name}_scan_low"]
    [$tie findITerm L] connect $low
    [$flop findITerm SI] connect $low
    incr added
}
puts "eco netlist: $added new scan flops wait for their chains"

# Stitch
# Flops that the patch removed drop out of their chains, and their neighbours join up.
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

set dropped 0
dict for {index members} $released {
    set previous [port_net "scan_in\[$index\]"]
    set length 0
    foreach name $members {
        if {![dict exists $flops $name]} {
            incr dropped
            continue
        }
        set flop [dict get $flops $name]
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set qn [$flop findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [odb::dbNet_create $block "${name}_scan"]
        }
        set previous [$qn getNet]
        incr length
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL" && ![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
        odb::dbNet_destroy $old
    }
    $port connect $previous
    puts "eco netlist: chain $index on [dict get $clock_of_chain $index], $length flops"
}
puts "eco netlist: $dropped released flops are gone"

# Dead logic
# The RTL ties each scan output low through a buffer, which nothing reads once the
# port is on its chain. Cells with no load on any output go, until none is left.
proc has_load {net} {
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set swept 0
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        if {[regexp {^(SDF|DFF|ICG|fake)} [[$inst getMaster] getName]]} {
            continue
        }
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                incr outputs
                incr loaded [has_load [$iterm getNet]]
            }
        }
        if {$outputs && !$loaded} {
            odb::dbInst_destroy $inst
            incr swept
            set sweeping 1
        }
    }
}
foreach net [$block getNets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "eco netlist: $swept dead cells swept"

write_verilog $scan_netlist
