# Utilization, threshold mix and clock tree figures of a layout database

source [file join [file dirname [info script]] .. flow common.tcl]

# Every line of the result also goes to FIGURES_REPORT, if it is set.
set report ""
if {[info exists ::env(FIGURES_REPORT)]} {
    set report [open $::env(FIGURES_REPORT) w]
}
proc say {text} {
    global report
    puts $text
    if {$report ne ""} {
        puts $report $text
        flush $report
    }
}

proc stop {message} {
    say "MISS: $message"
    exit 2
}

foreach name {FIGURES_DB FIGURES_LIMITS} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        stop "$name is not set or names no file"
    }
}
set layout $::env(FIGURES_DB)
set require_tree [expr {[info exists ::env(FIGURES_TREE)] && $::env(FIGURES_TREE) eq "1"}]

# Limits
set required {slvt_share_pct clk_insertion_ps clk_skew_ps ctrl_clk_insertion_ps ctrl_clk_skew_ps}
set handle [open $::env(FIGURES_LIMITS)]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} {
        continue
    }
    if {[llength $line] != 2 || [lindex $line 0] ni $required || ![string is double -strict [lindex $line 1]]} {
        stop "$::env(FIGURES_LIMITS):$number: cannot read '$line'"
    }
    set limit([lindex $line 0]) [lindex $line 1]
}
close $handle
foreach name $required {
    if {![info exists limit($name)]} {
        stop "$::env(FIGURES_LIMITS) gives no $name"
    }
}

# Database
read_views
if {[string match *.def $layout]} {
    set status [catch {read_def $layout} message]
} else {
    set status [catch {read_db $layout} message]
}
if {$status || [ord::get_db_block] eq "NULL"} {
    stop "cannot read $layout: $message"
}
set block [ord::get_db_block]

# Area and threshold mix
set cell_area 0.0
set macro_area 0.0
array set flavor {L 0 R 0 SL 0}
set counted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isFiller] || [regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        stop "cell master $name has no threshold flavor in its name"
    }
    incr flavor($vt)
    incr counted
}
if {$counted == 0} {
    stop "$layout holds no standard cells"
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
foreach vt {L R SL} {
    set share($vt) [expr {100.0 * $flavor($vt) / $counted}]
}

# Clock sinks, following each clock port forward through buffers, inverters and clock gates
proc clock_sinks {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return {}
    }
    set sinks {}
    set front [list [list [$bterm getNet] 0]]
    set seen [dict create]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net depth
            if {[dict exists $seen [$net getId]]} {
                continue
            }
            dict set seen [$net getId] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|CLKBUF|HB)} $master]} {
                    set out [$inst findITerm Y]
                    if {[$out getNet] ne "NULL"} {
                        lappend next [list [$out getNet] [expr {$depth + 1}]]
                    }
                } elseif {[regexp {^ICG} $master]} {
                    if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
                        lappend next [list [[$inst findITerm GCLK] getNet] $depth]
                    }
                } else {
                    lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $depth]
                }
            }
        }
        set front $next
    }
    return $sinks
}

set has_wires 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set has_wires 1
        break
    }
}

# Clock timing
# Propagated clocks at the slow corner without the OCV derates of the SDC. Insertion and
# skew both come from the late arrivals, because the early ones see the smaller pin
# capacitances of the views and would add about 5% of the insertion to the skew.
set ::clock_tree_built 1
read_constraints
unset_timing_derate
set_propagated_clock [all_clocks]
set spef [file rootname $layout].spef
if {[file isfile $spef]} {
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
} elseif {$has_wires} {
    extract_routed $platform/rcx_patterns.rules
    set parasitics "extracted from the routed wires"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set misses 0
set clock_rows {}
foreach clock {clk ctrl_clk} {
    set sinks [clock_sinks $clock]
    if {![llength $sinks]} {
        stop "clock $clock reaches no register"
    }
    set depths [lmap sink $sinks { lindex $sink 1 }]
    set shallow [tcl::mathfunc::min {*}$depths]
    if {$shallow == 0} {
        lappend clock_rows [list $clock [llength $sinks] "no tree" - - - -]
        if {$require_tree} {
            say "MISS: $clock has registers with no tree buffer ahead of them"
            incr misses
        }
        continue
    }
    set earliest ""
    set latest ""
    foreach sink $sinks {
        set arrival [get_property [get_pins [lindex $sink 0]] arrival_max_rise]
        if {![string is double -strict $arrival]} {
            stop "no clock arrival at [lindex $sink 0]"
        }
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    set insertion $latest
    set skew [expr {$latest - $earliest}]
    lappend clock_rows [list $clock [llength $sinks] "$shallow-[tcl::mathfunc::max {*}$depths]" \
        [format %.1f $insertion] $limit(${clock}_insertion_ps) [format %.1f $skew] $limit(${clock}_skew_ps)]
    if {$insertion > $limit(${clock}_insertion_ps)} {
        say [format "MISS: %s insertion %.1f ps is over %s ps" $clock $insertion $limit(${clock}_insertion_ps)]
        incr misses
    }
    if {$skew > $limit(${clock}_skew_ps)} {
        say [format "MISS: %s skew %.1f ps is over %s ps" $clock $skew $limit(${clock}_skew_ps)]
        incr misses
    }
}

# Table
say ""
say "layout     $layout"
say [format "core       %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $core_area $cell_area $macro_area $utilization]
say [format "vt mix     %d cells: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% (at most %s%%)" \
    $counted $share(L) $share(R) $share(SL) $limit(slvt_share_pct)]
say "parasitics $parasitics"
say ""
say [format "%-9s %7s %7s %15s %8s %10s %8s" clock sinks levels "insertion (ps)" limit "skew (ps)" limit]
foreach row $clock_rows {
    say [format "%-9s %7s %7s %15s %8s %10s %8s" {*}$row]
}
if {$share(SL) > $limit(slvt_share_pct)} {
    say [format "MISS: SLVT cells are %.1f%% of the design, over %s%%" $share(SL) $limit(slvt_share_pct)]
    incr misses
}
if {$misses} {
    say "layout figures: $misses misses"
    exit 1
}
say "layout figures: within limits"
