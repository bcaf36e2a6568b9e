# Holds a placed DEF and the flow settings to the floorplan and scan targets.
# openroad -no_init -exit scripts/check_floorplan.tcl  (CHECK_DEF, NORTH_PINS, PLATFORM_DIR, FLOW_DIR,
# and optionally CHECK_LIMITS and CHECK_OUTLINE)

set misses 0
proc miss {text} {
    global misses
    puts "MISS: $text"
    incr misses
}

# A known miss listed in signoff/pending under its key is reported as open and
# does not fail the check, so the list stays the one record of what is unmet.
set pending_keys {}
if {[file exists signoff/pending]} {
    set list [open signoff/pending]
    foreach line [split [read $list] "\n"] {
        if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
            lappend pending_keys $key
        }
    }
    close $list
}
set open_items 0
proc miss_listed {key text} {
    global pending_keys open_items
    if {$key in $pending_keys} {
        puts "OPEN: $text (listed in signoff/pending as $key)"
        incr open_items
    } else {
        miss "$text (list it in signoff/pending as $key while it stays open)"
    }
}
proc note {text} {
    puts "ok:   $text"
}

foreach name {CHECK_DEF NORTH_PINS PLATFORM_DIR FLOW_DIR} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "MISS: $name is not set or does not exist"
        exit 2
    }
}
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
    puts "MISS: the DEF could not be read: $message"
    exit 2
}

set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    global unit
    expr {double($value) / $unit}
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Targets
set aspect 1.5
set utilization_start 52
set utilization_placed_max 65.0
set halo 2.0
set row_min 14.0
set channel_min 14.0
set strip_min 6.48
set stack 2.16
set abut 0.2
set chain_count 16
set ctrl_chain 15
set scan_reach 60.0
set signal_top 7

# Outline and utilization
set die_ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($die_ratio - $aspect) > 0.005} {
    miss [format "outline width:height is %.3f, not %.1f" $die_ratio $aspect]
} else {
    note [format "outline %.2f x %.2f um, width:height %.3f" [um [$die dx]] [um [$die dy]] $die_ratio]
}

# Die area ceiling from the sign-off limits
set limits_file signoff/wildebeest_meas_1200.limits.toml
if {[info exists ::env(CHECK_LIMITS)] && $::env(CHECK_LIMITS) ne ""} {
    set limits_file $::env(CHECK_LIMITS)
}
set ceiling ""
if {[file exists $limits_file]} {
    set limits [open $limits_file]
    set lines [split [read $limits] "\n"]
    close $limits
    lappend lines {[end]}
    set in_goal 0
    set figure ""
    set bound ""
    foreach line $lines {
        set line [string trim [regsub {#.*$} $line ""]]
        if {[string match {\[*} $line]} {
            if {$in_goal && $figure eq "die_area_um2" && [string is double -strict $bound]} {
                set ceiling $bound
            }
            set in_goal [expr {$line eq {[[goal]]}}]
            set figure ""
            set bound ""
        } elseif {$in_goal && [regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
            if {$key eq "figure"} {
                set figure [string trim $value {"'}]
            } elseif {$key eq "max"} {
                set bound [string map {_ ""} $value]
            }
        }
    }
}
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]

# Without a ceiling the outline must be the one that the rule gives for the netlist of the
# floorplan stage (its outline report), or the one that DIE_AREA fixed, if that still
# holds the netlist at the starting utilization.
proc outline_rule {cell_area macro_area utilization margin} {
    global aspect halo channel_min block
    set core_need [expr {($cell_area + $macro_area) / ($utilization / 100.0)}]
    set b [expr {-2.0 * $margin * (1 + $aspect)}]
    set c [expr {4.0 * $margin * $margin - $core_need}]
    set height [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
    set bank [[ord::get_db] findMaster fakeram_256x64]
    set least_width [expr {4 * (2 * [um [$bank getWidth]] + 2 * $halo + $channel_min) + 2 * $margin}]
    set height [expr {max($height, $least_width / $aspect)}]
    set step [expr {2 * [um [[[lindex [$block getRows] 0] getSite] getHeight]]}]
    set height [expr {ceil($height / $step - 1e-9) * $step}]
    list [expr {$aspect * $height}] $height
}
proc check_outline {report_file} {
    global die core_x0 core_x1 core_y0 core_y1 utilization_start
    if {$report_file eq "" || ![file exists $report_file]} {
        miss "no outline report of the floorplan stage ('$report_file'), so the outline is unchecked"
        return
    }
    set handle [open $report_file]
    set figures [dict create]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] >= 2} {
            dict set figures [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $handle
    foreach key {cell_area_um2 macro_area_um2 utilization_pct die_um source} {
        if {![dict exists $figures $key]} {
            miss "$report_file gives no $key, so the outline is unchecked"
            return
        }
    }
    set cells [dict get $figures cell_area_um2]
    set macros [dict get $figures macro_area_um2]
    set used [dict get $figures utilization_pct]
    set width [um [$die dx]]
    set height [um [$die dy]]
    if {$used != $utilization_start} {
        miss "the floorplan stage derived its outline at $used% utilization, not $utilization_start%"
    }
    lassign [outline_rule $cells $macros $utilization_start $core_x0] rule_width rule_height
    if {[dict get $figures source] eq "DIE_AREA"} {
        lassign [dict get $figures die_um] fixed_width fixed_height
        set holds [expr {$utilization_start / 100.0 * ($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macros}]
        if {abs($width - $fixed_width) > 0.001 || abs($height - $fixed_height) > 0.001} {
            miss [format "the outline of %.2f x %.2f um is not the %.2f x %.2f um that DIE_AREA sets" \
                $width $height $fixed_width $fixed_height]
        } elseif {$cells > $holds} {
            miss [format "the outline of %.2f x %.2f um that DIE_AREA sets holds %.1f um2 of cells at %d%%, the netlist has %.1f um2 (the rule gives %.2f x %.2f um)" \
                $width $height $holds $utilization_start $cells $rule_width $rule_height]
        } else {
            note [format "outline %.2f x %.2f um set by DIE_AREA, holding %.1f um2 of cells at %d%% against the netlist's %.1f um2" \
                $width $height $holds $utilization_start $cells]
        }
    } elseif {abs($width - $rule_width) > 0.001 || abs($height - $rule_height) > 0.001} {
        miss [format "the outline of %.2f x %.2f um is not the rule's %.2f x %.2f um for %.1f um2 of cells and %.1f um2 of macros at %d%%" \
            $width $height $rule_width $rule_height $cells $macros $utilization_start]
    } else {
        note [format "outline %.2f x %.2f um by the rule, from %.1f um2 of cells and %.1f um2 of macros at %d%%" \
            $width $height $cells $macros $utilization_start]
    }
}

if {$ceiling eq "" && [info exists ::env(CHECK_OUTLINE)]} {
    note "no die_area_um2 goal in $limits_file, so the outline is held to the outline rule"
    check_outline $::env(CHECK_OUTLINE)
} elseif {$ceiling eq ""} {
    miss "no die_area_um2 goal with a max in $limits_file, so the die area of [format %.1f $die_area] um2 is unchecked"
} elseif {$die_area > $ceiling} {
    miss [format "die area %.1f um2 is over the %s um2 of die_area_um2 in %s" $die_area $ceiling $limits_file]
} else {
    note [format "die area %.1f um2, within the %s um2 of die_area_um2" $die_area $ceiling]
}
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set used [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$used > $utilization_placed_max} {
    miss [format "utilization %.1f%% is over %.0f%%" $used $utilization_placed_max]
} else {
    note [format "utilization %.1f%% of a %.0f um2 core (cells %.0f, macros %.0f um2)" $used $core_area $cell_area $macro_area]
}
set settings [open $::env(FLOW_DIR)/../Makefile]
set text [read $settings]
close $settings
if {![regexp -line {^CORE_UTILIZATION\s*[:?]?=\s*(\S+)} $text -> value] || $value != $utilization_start} {
    miss_listed floorplan_utilization "the Makefile does not start the floorplan at $utilization_start% utilization"
} else {
    note "floorplan starts at $utilization_start% utilization"
}

# Macros: count, legality, halos and orientation
set by_master [dict create]
foreach inst $macros {
    dict lappend by_master [[$inst getMaster] getName] $inst
}
foreach {master count} {fakeram_256x64 9 fakeregfile_64x64 4 fakeram7_128x64 2} {
    set found [expr {[dict exists $by_master $master] ? [llength [dict get $by_master $master]] : 0}]
    if {$found != $count} {
        miss "$found $master, expected $count"
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "[$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "[$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
    set keep [$inst getHalo]
    if {$keep eq "NULL" || [um [$keep xMin]] < $halo - 1e-6 || [um [$keep yMin]] < $halo - 1e-6 || [um [$keep xMax]] < $halo - 1e-6 || [um [$keep yMax]] < $halo - 1e-6} {
        miss "[$inst getName] has no $halo um halo"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            miss "[$inst getName] overlaps [$other getName]"
        }
    }
}

# Tone row: banks by number, channel p holds banks p and p+4
set row_misses $misses
set banks [dict create]
set tap_store ""
if {[dict exists $by_master fakeram_256x64]} {
    foreach inst [dict get $by_master fakeram_256x64] {
        set name [$inst getName]
        if {[regexp {g_channel\\?\[(\d)\\?\]\..*g_bank\\?\[(\d)\\?\]} $name -> pair half]} {
            dict set banks [expr {$pair + 4 * $half}] $inst
        } elseif {[string match *tap_store* $name]} {
            set tap_store $inst
        } else {
            miss "$name is a fakeram_256x64 but neither a tone bank nor the tap store"
        }
    }
}
set absent {}
foreach bank {0 1 2 3 4 5 6 7} {
    if {![dict exists $banks $bank]} {
        lappend absent $bank
    }
}
if {[llength $absent]} {
    miss "no tone bank [join $absent {, }] (bank p is g_channel\[p\] g_bank\[0\], bank p+4 is g_channel\[p\] g_bank\[1\])"
}

# Orientation: the west bank of a pair faces east, the east bank west
dict for {bank inst} $banks {
    set want [expr {$bank < 4 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want} {
        set side [expr {$bank < 4 ? "east" : "west"}]
        miss "tone bank $bank [$inst getName] is [$inst getOrient], not $want facing $side into its channel"
    }
}

# One bottom y for all eight, taken as the most common one
set bottoms [dict create]
foreach bank [lsort -integer [dict keys $banks]] {
    dict incr bottoms [[[dict get $banks $bank] getBBox] yMin]
}
set row_y ""
dict for {y count} $bottoms {
    if {$row_y eq "" || $count > [dict get $bottoms $row_y]} {
        set row_y $y
    }
}
dict for {bank inst} $banks {
    set y [[$inst getBBox] yMin]
    if {$y != $row_y} {
        miss [format "tone bank %d %s stands at y %.3f um, off the row at %.3f um" $bank [$inst getName] [um $y] [um $row_y]]
    }
}

# Pairs: channel rows inside a pair, back to back between pairs
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
    set east_bank [expr {$pair + 4}]
    if {![dict exists $banks $pair] || ![dict exists $banks $east_bank]} {
        continue
    }
    set west_box [[dict get $banks $pair] getBBox]
    set east_box [[dict get $banks $east_bank] getBBox]
    set rows [expr {[um [expr {[$east_box xMin] - [$west_box xMax]}]] - 2 * $halo}]
    lappend channels $rows
    if {$rows < $channel_min - 1e-6} {
        miss [format "channel %d between tone banks %d and %d has %.3f um for rows, less than %.1f um" \
            $pair $pair $east_bank $rows $channel_min]
    }
    set next [expr {$pair + 1}]
    if {$pair < 3 && [dict exists $banks $next]} {
        set gap [um [expr {[[[dict get $banks $next] getBBox] xMin] - [$east_box xMax]}]]
        if {abs($gap) > $abut + 1e-6} {
            miss [format "tone banks %d and %d are not back to back: %s starts %.3f um from the east edge of %s" \
                $east_bank $next [[dict get $banks $next] getName] $gap [[dict get $banks $east_bank] getName]]
        }
    }
}

# Ends of the row and the strip above it
if {[dict exists $banks 0]} {
    set west_gap [expr {[um [[[dict get $banks 0] getBBox] xMin]] - $core_x0}]
    if {abs($west_gap) > 0.001} {
        miss [format "tone bank 0 %s is %.3f um from the west core edge, not flush" [[dict get $banks 0] getName] $west_gap]
    }
}
if {[dict exists $banks 7]} {
    set east_gap [expr {$core_x1 - [um [[[dict get $banks 7] getBBox] xMax]]}]
    if {$east_gap > $abut + 1e-6} {
        miss [format "tone bank 7 %s ends %.3f um from the east core edge, more than %.1f um" \
            [[dict get $banks 7] getName] $east_gap $abut]
    }
}
if {$row_y ne ""} {
    set bank_height [um [[[lindex [dict values $banks] 0] getMaster] getHeight]]
    set strip [expr {$core_y1 - [um $row_y] - $bank_height - $halo}]
    # The flow puts the row on the highest 2.16 um macro step below the strip. A strip of
    # a whole step more means the row has moved off the north edge.
    if {$strip < $strip_min - 1e-6} {
        miss [format "the strip of rows above the tone row is %.3f um, less than %.2f um" $strip $strip_min]
    } elseif {$strip >= $strip_min + $stack - 1e-6} {
        miss [format "the tone row stands %.3f um below the north core edge with its halo, not along it" $strip]
    }
}
if {$misses == $row_misses} {
    note [format "tone row of eight banks in four pairs, channel rows %.3f to %.3f um, a strip of %.3f um" \
        [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels] $strip]
}

# Tap store, resource map and filter history
set edge_misses $misses
if {$tap_store eq ""} {
    miss "no tap store (a fakeram_256x64 named *tap_store*)"
} else {
    if {[$tap_store getOrient] ne "MY"} {
        miss "tap store [$tap_store getName] is [$tap_store getOrient], its pins must face east (MY)"
    }
    if {[[$tap_store getBBox] yMin] != [$core yMin]} {
        miss "tap store [$tap_store getName] is not on the south core edge"
    }
}
set map ""
set history ""
if {[dict exists $by_master fakeram7_128x64]} {
    foreach inst [dict get $by_master fakeram7_128x64] {
        if {[string match *sequencer* [$inst getName]]} {
            set map $inst
        } elseif {[string match *l3_filter* [$inst getName]]} {
            set history $inst
        }
    }
}
foreach inst [list $map $history] role {"resource map" "filter history"} pattern {*sequencer* *l3_filter*} {
    if {$inst eq ""} {
        miss "no $role (a fakeram7_128x64 named $pattern)"
    } elseif {[$inst getOrient] ne "R0"} {
        miss "$role [$inst getName] is [$inst getOrient], its pins must face west (R0)"
    }
}
if {$map ne "" && [[$map getBBox] yMin] != [$core yMin]} {
    miss "resource map [$map getName] is not on the south core edge"
}
if {$history ne "" && [[$history getBBox] xMax] != [$core xMax]} {
    miss "filter history [$history getName] is not flush with the east core edge"
}
if {$misses == $edge_misses} {
    note "tap store and resource map on the south core edge, filter history on the east one, each facing its logic"
}

# Working buffer
if {[dict exists $by_master fakeregfile_64x64]} {
    set insts [dict get $by_master fakeregfile_64x64]
    set xs [lsort -integer -unique [lmap inst $insts { [$inst getBBox] xMin }]]
    foreach inst $insts {
        set expect [expr {[[$inst getBBox] xMin] == [lindex $xs 0] ? "R0" : "MY"}]
        if {[$inst getOrient] ne $expect} {
            miss "[$inst getName] in the working buffer is [$inst getOrient], expected $expect"
        }
    }
    if {[llength $xs] != 2 || [lindex $xs 1] - [lindex $xs 0] != [[[lindex $insts 0] getMaster] getWidth]} {
        miss "the working buffer is not two columns back to back"
    }
}

# Rows and keep-outs
set short 0
set in_halo 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] < $row_min - 0.02} {
        incr short
        if {$short <= 5} {
            miss [format "row %s is %.3f um long, under %.0f um" [$row getName] [um [$box dx]] $row_min]
        }
    }
    foreach inst $macros {
        set mbox [$inst getBBox]
        set margin [expr {round($halo * $unit) - 1}]
        if {[$box xMax] > [$mbox xMin] - $margin && [$box xMin] < [$mbox xMax] + $margin &&
            [$box yMax] > [$mbox yMin] - $margin && [$box yMin] < [$mbox yMax] + $margin} {
            incr in_halo
        }
    }
}
if {$short > 5} {
    miss "[expr {$short - 5}] more rows under $row_min um"
}
if {$in_halo} {
    miss "$in_halo rows reach into a macro halo"
}
set crowded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        set margin [expr {round($halo * $unit) - 1}]
        if {[$box xMax] > [$mbox xMin] - $margin && [$box xMin] < [$mbox xMax] + $margin &&
            [$box yMax] > [$mbox yMin] - $margin && [$box yMin] < [$mbox yMax] + $margin} {
            incr crowded
        }
    }
}
if {$crowded} {
    miss "$crowded cells inside a macro halo"
}
if {!$short && !$in_halo && !$crowded} {
    note "[llength [$block getRows]] rows of at least $row_min um, no row or cell within $halo um of a macro"
}

# Pins: sides and the north order
set table [open $::env(NORTH_PINS)]
set expected {}
while {[gets $table line] >= 0} {
    if {[string match #* $line] || [string match position,* $line] || $line eq ""} {
        continue
    }
    lappend expected [lindex [split $line ,] 2]
}
close $table
set north {}
set wrong_side 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {VDD VSS}} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } else {
        set side none
    }
    set want [expr {[regexp {^(tone_|rpt_)} $name] ? "north" : "south"}]
    if {$side ne $want} {
        incr wrong_side
        if {$wrong_side <= 5} {
            miss "pin $name is on the $side edge, not $want"
        }
    }
    if {$side eq "north"} {
        lappend north [list [$box xMin] $name]
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level > $signal_top} {
                miss "pin $name is on [[$shape getTechLayer] getName], above M$signal_top"
            }
        }
    }
}
set order [lmap item [lsort -integer -index 0 $north] { lindex $item 1 }]
if {$order ne $expected} {
    set first 0
    while {[lindex $order $first] eq [lindex $expected $first]} {
        incr first
    }
    miss "north pin order differs from the table from position $first: [lindex $order $first] where [lindex $expected $first] belongs"
} else {
    note "[llength $order] north pins in the order of the table"
}
if {!$wrong_side} {
    note "every pin on its edge"
}

# Layers: signals on M1 to M7, supplies on M8 and M9 with M9 pins
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        miss "no $supply supply net"
    }
}
set routing [open $::env(FLOW_DIR)/common.tcl]
set text [read $routing]
close $routing
if {![regexp {set_routing_layers -signal M(\d)-M(\d)} $text -> low high] || $high > $signal_top} {
    miss "the flow does not keep signals to M7"
} else {
    note "signals routed on M$low to M$high"
}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
        set layers {}
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    dict set layers [[$shape getTechLayer] getName] 1
                }
            }
        }
        foreach layer {M1 M2 M5 M6 M7 M8 M9} {
            if {![dict exists $layers $layer]} {
                miss "[$net getName] has no straps on $layer"
            }
        }
        set pins 0
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach shape [$pin getBoxes] {
                    if {[[$shape getTechLayer] getName] eq "M9"} {
                        incr pins
                    }
                }
            }
        }
        if {!$pins} {
            miss "[$net getName] has no supply pins on M9"
        } else {
            note "[$net getName]: straps on [lsort [dict keys $layers]], $pins pins on M9"
        }
        continue
    }
}
set def [open $::env(CHECK_DEF)]
set section ""
set high_wires 0
while {[gets $def line] >= 0} {
    if {[regexp {^(NETS|SPECIALNETS|END NETS|END SPECIALNETS)\M} $line -> section]} {
        continue
    }
    if {$section eq "NETS" && [regexp {(ROUTED|NEW) M(8|9)\M} $line]} {
        incr high_wires
    }
}
close $def
if {$high_wires} {
    miss "$high_wires signal wires on M8 or M9"
}

# Scan chains, traced from the pins
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set source [driver $net]
        if {$source eq ""} {
            return ""
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
proc source_flop {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set source [driver $net]
        if {$source eq ""} {
            return ""
        }
        set inst [$source getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return $inst
        }
    }
    return ""
}
proc next_scan_flops {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
            lappend found {*}[next_scan_flops [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}
proc reaches_port {net port {depth 0}} {
    if {$net eq "NULL" || $depth > 8} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            if {[reaches_port [[$inst findITerm Y] getNet] $port [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}
set scan_flops [dict create]
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        dict set scan_flops $inst 0
    } elseif {[regexp {^DFF|^DHL|^DLL} $master]} {
        lappend plain $inst
    }
}
# Only reset synchronizer stages, whose clear comes from a reset port, stay plain.
proc from_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set source [driver $net]
        if {$source eq "" || ![regexp {^(BUF|INV|HB)} [[[$source getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$source getInst] findITerm A] getNet]
    }
    return ""
}
foreach inst $plain {
    set clear [$inst findITerm RESETN]
    if {$clear eq "NULL" || [from_port $clear] ni {rst_n ctrl_rst_n}} {
        miss "[$inst getName] is a flop outside the scan chains"
    }
}
if {[llength $plain]} {
    note "[llength $plain] reset synchronizer flops off the chains"
}
proc reach {bterm inst} {
    set pin [$bterm getBBox]
    set cell [$inst getBBox]
    expr {abs([um [expr {[$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]}]]) / 2.0 +
          abs([um [expr {[$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax]}]]) / 2.0}
}
set lengths {}
set far_pins 0
set reaches {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        miss "scan_in\[$chain\] is missing or drives nothing"
        lappend lengths 0
        continue
    }
    set net [$bterm getNet]
    set clocks {}
    set length 0
    set first ""
    set last ""
    while {1} {
        set next [next_scan_flops $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            miss "chain $chain forks after $length flops"
            break
        }
        set last [lindex $next 0]
        if {[dict get $scan_flops $last]} {
            miss "chain $chain runs into a flop already on a chain"
            break
        }
        dict set scan_flops $last 1
        if {$first eq ""} {
            set first $last
        }
        dict set clocks [clock_root [$last findITerm CLK]] 1
        incr length
        set net [[$last findITerm QN] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    if {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
        miss "chain $chain does not end at scan_out\[$chain\]"
    }
    if {[dict size $clocks] != 1} {
        miss "chain $chain mixes clocks: [dict keys $clocks]"
    }
    set clock [lindex [dict keys $clocks] 0]
    if {($chain == $ctrl_chain) != ($clock eq "ctrl_clk")} {
        miss "chain $chain runs on '$clock'"
    }
    if {$last ne ""} {
        set source [source_flop [[$last findITerm D] getNet]]
        if {$source ne "" && [dict exists $scan_flops $source] &&
            [clock_root [$source findITerm CLK]] ne [clock_root [$last findITerm CLK]]} {
            miss "chain $chain ends on [$last getName], the first stage of a synchronizer"
        }
    }
    # Scan pins near the chain ends
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    foreach port [list $bterm $scan_out] end [list $first $last] role {first last} {
        if {$port eq "NULL" || $end eq ""} {
            continue
        }
        set distance [reach $port $end]
        lappend reaches $distance
        if {$distance > $scan_reach} {
            incr far_pins
            miss [format "chain %d: %s is %.1f um from its %s flop %s, over %.0f um" \
                $chain [$port getName] $distance $role [$end getName] $scan_reach]
        }
    }

    lappend lengths $length
    puts [format "      chain %2d on %-8s %5d flops" $chain $clock $length]
}
set unchained 0
dict for {inst seen} $scan_flops {
    if {!$seen} {
        incr unchained
    }
}
if {$unchained} {
    miss "$unchained scan flops are on no chain"
}
set core_lengths [lreplace $lengths $ctrl_chain $ctrl_chain]
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    miss "the clk chains are not balanced: [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"
} elseif {[llength $core_lengths] && [tcl::mathfunc::min {*}$lengths] > 0} {
    note "$chain_count chains, the clk chains [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops, ctrl_clk chain [lindex $lengths $ctrl_chain]"
}
if {!$far_pins && [llength $reaches] == 2 * $chain_count} {
    note [format "every scan pin within %.1f um of its chain's end (at most %.0f um)" \
        [tcl::mathfunc::max {*}$reaches] $scan_reach]
}

# scan_en tree
set enable [$block findBTerm scan_en]
if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    set loads 0
    foreach iterm [[$enable getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads != 1} {
        miss "scan_en drives $loads pins, not one buffer at the root of a tree"
    } else {
        note "scan_en drives one buffer at the root of its tree"
    }
} else {
    miss "scan_en is missing or drives nothing"
}

if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
if {$open_items > 0} {
    puts "check_floorplan: no new miss, $open_items open in signoff/pending"
} else {
    puts "check_floorplan: all targets met"
}
exit 0
