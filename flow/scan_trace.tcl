# Scan chains of a stitched database, traced from the scan_out ports back to scan_in

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The scan flop or port behind a net, through the buffers and inverter pairs that repair
# put on the chain. An odd count of inverters would turn the shifted data over.
proc scan_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [scan_found $inverted port [$bterm getName]]
            }
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            return [scan_found $inverted flop $inst]
        }
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $master]} {
            error "scan path through [$inst getName] ($master)"
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

proc scan_found {inverted kind item} {
    if {$inverted} {
        error "odd count of inverters behind $kind [expr {$kind eq "flop" ? [$item getName] : $item}]"
    }
    return [list $kind $item]
}

# Each chain as {index clock scan_in flops}, the flops from scan_in to scan_out
proc scan_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set index 0} {[set port [$block findBTerm "scan_out\[$index\]"]] ne "NULL"} {incr index} {
        set flops {}
        set source [scan_source [$port getNet]]
        while {[lindex $source 0] eq "flop"} {
            set flop [lindex $source 1]
            set flops [linsert $flops 0 $flop]
            if {[llength $flops] > 100000} {
                error "chain $index does not end at a port"
            }
            set source [scan_source [[$flop findITerm SI] getNet]]
        }
        if {[lindex $source 0] ne "port" || [lindex $source 1] ne "scan_in\[$index\]"} {
            error "chain $index does not start at scan_in\[$index\]: $source"
        }
        lappend chains [list $index [scan_clock [lindex $flops 0]] [lindex $source 1] $flops]
    }
    return $chains
}

# Clock port behind a flop's clock pin, through clock gates and buffers
proc scan_clock {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    return ""
}

# The chain report in the stitch stage's form, and the whole order beside it
proc write_scan_chains {chains report order} {
    set out [open $report w]
    puts $out "chain clock length first last"
    set list [open $order w]
    foreach chain $chains {
        lassign $chain index clock port flops
        puts $out "$index $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
        foreach flop $flops {
            set box [$flop getBBox]
            puts $list [format "%d %s %s %.3f %.3f" $index $clock [$flop getName] \
                [um [$box xMin]] [um [$box yMin]]]
        }
    }
    close $out
    close $list
}
