# Spare cell groups on a regular grid over the standard-cell field

source [file join [file dirname [info script]] common.tcl]

read_stage gplace

set db [ord::get_db]
set block [ord::get_db_block]

# One group, west to east. The flop stands last, so that a resize of it grows into the
# free row and never into another spare.
set group_cells {
    tie  TIELOx1
    inv  INVx2
    inv  INVx2
    buf  BUFx2
    nand NAND2x1
    nand NAND2x1
    nor  NOR2x1
    nor  NOR2x1
    nand NAND3x1
    nor  NOR3x1
    aoi  AOI21x1
    oai  OAI21x1
    aoi  AOI22x1
    oai  OAI22x1
    ao   AO22x1
    xor  XOR2x1
    flop SDFHx1
}
set columns 8
set rows 3

set group_width 0
foreach {kind cell} $group_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} {
        error "spares: no master ${cell}_ASAP7_75t_R"
    }
    incr group_width [$master getWidth]
}

# Field
# The field runs from the south core edge up to the halo under the tone row, so no
# group lands in the tone row's channels or in the strip above them.
set core [$block getCoreArea]
set halo [dbu 2.0]
set field_y1 [$core yMax]
foreach inst [macro_insts fakeram_256x64] {
    if {[regexp {g_bank} [$inst getName]]} {
        set field_y1 [expr {min($field_y1, [[$inst getBBox] yMin] - $halo)}]
    }
}
set field_x0 [$core xMin]
set field_x1 [$core xMax]
set field_y0 [$core yMin]
puts [format "spares: field %.2f to %.2f um in x, %.2f to %.2f um in y" \
    [um $field_x0] [um $field_x1] [um $field_y0] [um $field_y1]]

# Taps and other fixed cells that each row must keep clear of
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        continue
    }
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc span_free {x0 x1 y0 y1} {
    global blocked
    foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 0
        }
    }
    return 1
}

# Nearest free span to a grid point, searched site by site along each row piece
proc find_span {x y width} {
    global block field_y1
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] > $field_y1 || [$box dx] < $width} {
            continue
        }
        set site [[$row getSite] getWidth]
        set start [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site) * $site}]
        set start [expr {max([$box xMin], min($start, [$box xMin] + ([$box dx] - $width) / $site * $site))}]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set step 0} {$step < 400} {incr step} {
            set x0 ""
            foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$candidate >= [$box xMin] && $candidate + $width <= [$box xMax] &&
                    [span_free $candidate [expr {$candidate + $width}] [$box yMin] [$box yMax]]} {
                    set x0 $candidate
                    break
                }
            }
            if {$x0 ne ""} {
                set distance [expr {abs($x0 + $width / 2 - $x) + abs($row_y - $y)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $x0 $row]
                }
                break
            }
        }
    }
    return $best
}

# Groups
# Inputs go to the group's own tie cell and outputs stay open. The flop is a scan flop
# on clk with its data input tied, so the stitch puts it on a chain like any other and
# the tree builder gives it a clock pin at the tree's insertion.
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set count 0
set area 0
set report [open [file dirname [stage_file spares odb]]/spare_cells.rpt w]
puts $report "instance cell x y orient"
for {set row_index 0} {$row_index < $rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
        set group "spare_${row_index}_${column}"
        set x [expr {$field_x0 + round(($column + 0.5) * ($field_x1 - $field_x0) / double($columns))}]
        set y [expr {$field_y0 + round(($row_index + 0.5) * ($field_y1 - $field_y0) / double($rows))}]
        set found [find_span $x $y $group_width]
        if {![llength $found]} {
            error "spares: no free row near [format %.1f %.1f [um $x] [um $y]] for $group"
        }
        lassign $found distance x0 row
        set row_box [$row getBBox]
        set tie_net [odb::dbNet_create $block "${group}_tie"]
        set index 0
        foreach {kind cell} $group_cells {
            set master [$db findMaster ${cell}_ASAP7_75t_R]
            set inst [odb::dbInst_create $block $master "${group}_${index}_$kind"]
            $inst setOrient [$row getOrient]
            $inst setLocation $x0 [$row_box yMin]
            $inst setPlacementStatus LOCKED
            if {$kind eq "tie"} {
                [$inst findITerm L] connect $tie_net
            } elseif {$kind eq "flop"} {
                [$inst findITerm D] connect $tie_net
                [$inst findITerm SE] connect $enable_net
                [$inst findITerm CLK] connect $clock_net
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
            }
            set box [$inst getBBox]
            puts $report [format "%s %s %.3f %.3f %s" [$inst getName] [$master getName] \
                [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr x0 [$master getWidth]
            incr index
            incr count
        }
        lappend blocked [list [lindex $found 1] [$row_box yMin] $x0 [$row_box yMax]]
        puts [format "spares: %s at %.2f %.2f um, %.1f um from its grid point" $group \
            [um [lindex $found 1]] [um [$row_box yMin]] [um $distance]]
    }
}
close $report

# The gates and ties are dont_touch, so that no repair removes or resizes them. The flops
# stay free, because the tree builder cannot connect a dont_touch flop (ODB-0370).
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie [$net getName]]} {
        $net setDoNotTouch 1
    }
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
puts [format "spares: %d cells in %d groups, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    $count [expr {$rows * $columns}] $area [expr {100.0 * $area / $cell_area}] $cell_area]

connect_supplies
save_stage spares 1
