# Scan flop swap: every flop but the reset synchronizers becomes its SDFH twin

source [file join [file dirname [info script]] common.tcl]

read_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# The twin has two more pins, which dbInst swapMaster refuses, so the flop is made anew
# under its own name and takes over the nets.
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

# A reset synchronizer stage is a flop whose asynchronous clear comes straight from a
# reset port, through buffers or inverters at most.
proc from_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            set inst [$driver getInst]
            if {[$driver isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return 0
}

# ASAP7 SDFH has only QN, like the DFFHQN it replaces, so the chains invert at every
# stage. No scan flop has an asynchronous reset: the reset synchronizer stages stay
# plain and off the chains, and any other flop without a twin stops the flow.
set swapped 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(L|R|SL)$} $master -> kind vt]} {
        continue
    }
    regexp {^([A-Za-z0-9]+)_ASAP7} $master -> base
    if {[dict exists $scan_twins $base]} {
        set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$vt]
        set scan_flop [replace_master $inst $twin]
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[string match SDF* $base]} {
        incr swapped
    } elseif {[string match DFFASRHQN* $base] && [from_port [$inst findITerm RESETN]]} {
        lappend kept [$inst getName]
    } else {
        lappend refused "[$inst getName] ($master)"
    }
}
puts "scan_swap: $swapped scan flops, [llength $kept] reset synchronizer flops left plain"
foreach name $kept {
    puts "scan_swap:   plain $name"
}
if {[llength $refused]} {
    error "scan_swap: flops without a scan twin: [join [lrange $refused 0 19] {, }]"
}

# Clock gate test enables
# Synthesis ties the test enable of the gates that it infers low. Left so, a gate whose
# enable is off in shift would stop its flops and break the chain, so every gate is put
# on scan_en. A tie that loses its last load goes with its net.
set rewired 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    if {$net ne "NULL"} {
        $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr rewired
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set tie [[lindex [$net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
}
puts "scan_swap: $rewired clock gate test enables moved to scan_en"

connect_supplies
save_stage scan_swap
