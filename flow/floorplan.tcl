# Floorplan: outline, rows, macros, pins and taps

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# Outline from the measured area
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect 1.5
# A margin of 2.16 um keeps the core corner on the row, site and M4 track grids, so
# macros flush with a core edge have their pins on track.
set margin 2.16
set core_need [expr {($cell_area + $macro_area) / $utilization}]

# Solve (1.5 h - 2 m)(h - 2 m) = core area for the die height h. The height snaps to
# two rows, so that the width of 1.5 h stays on the site grid.
set a $aspect
set b [expr {-2.0 * $margin * (1 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_need}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

# The tone row sets a floor on the width: eight fakeram_256x64 in four pin-facing pairs
# with 14 um of channel rows between the banks of a pair.
set tone_master [[ord::get_db] findMaster fakeram_256x64]
set row_floor [expr {4 * (2 * [um [$tone_master getWidth]] + 2 * 2.0 + 14.0) + 2 * $margin}]
if {$aspect * $die_height < $row_floor} {
    puts [format "floorplan: the tone row needs a die width of %.2f um, above the %.2f um of the area" \
        $row_floor [expr {$aspect * $die_height}]]
    set die_height [expr {$row_floor / $aspect}]
}
set die_height [expr {ceil($die_height / 0.54 - 1e-9) * 0.54}]
set die_width [expr {$aspect * $die_height}]
set outline_source rule
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
    puts [format "floorplan: the area gives a die of %.2f x %.2f um, DIE_AREA sets %s" \
        $die_width $die_height $::env(DIE_AREA)]
    lassign $::env(DIE_AREA) die_width die_height
    set outline_source DIE_AREA
}
set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "floorplan: standard cells %.1f um2, macros %.1f um2, at %.0f%% a core of %.1f um2" \
    $cell_area $macro_area [expr {100 * $utilization}] $core_need]
puts [format "floorplan: die %.2f x %.2f um (width:height %.3f), core %.2f x %.2f um, %.1f%% used" \
    $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {$die_width - 2 * $margin}] [expr {$die_height - 2 * $margin}] \
    [expr {100 * ($cell_area + $macro_area) / (($die_width - 2 * $margin) * ($die_height - 2 * $margin))}]]

# The floorplan check derives the outline again from these figures.
set report [open [file dirname [stage_file floorplan odb]]/outline.rpt w]
puts $report [format "cell_area_um2 %.3f\nmacro_area_um2 %.3f\nutilization_pct %s\ndie_um %.2f %.2f\nsource %s" \
    $cell_area $macro_area $::env(CORE_UTILIZATION) $die_width $die_height $outline_source]
close $report

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Macros
lassign $core core_x0 core_y0 core_x1 core_y1
set halo 2.0
set site 0.054
# Macro bottoms sit on a 2.16 um grid from the core corner, the least multiple of the
# row height that keeps their M4 pins on track.
set stack 2.16
proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}
proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}
proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}
proc place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-14s %-3s at %7.2f %7.2f  %s" \
        [[$inst getMaster] getName] $orient $x $y [$inst getName]]
}

# Tone banks by number: channel p holds banks p and p+4
set tone_rams [macro_insts fakeram_256x64]
if {[llength $tone_rams] != 9} {
    error "floorplan: expected 9 fakeram_256x64, found [llength $tone_rams]"
}
set banks [dict create]
set tap_store {}
foreach inst $tone_rams {
    set name [$inst getName]
    if {[regexp {g_channel\\?\[(\d)\\?\]\..*g_bank\\?\[(\d)\\?\]} $name -> channel half]} {
        dict set banks [expr {$channel + 4 * $half}] $inst
    } elseif {[string match *tap_store* $name]} {
        set tap_store $inst
    } else {
        error "floorplan: $name is neither a tone bank nor the tap store"
    }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || $tap_store eq ""} {
    error "floorplan: tone banks 0 to 7 and the tap store not found"
}
set ram_width [um [$tone_master getWidth]]
set ram_height [um [$tone_master getHeight]]

# Tone row along the north edge. Pair p has bank p on the west facing east (MY) and bank
# p+4 on the east facing west (R0), with channel rows between them. The pairs stand back
# to back across the full core width, so the channels share what the banks leave.
# A strip of rows above the row takes the tone port register and station A.
set channel_width [snap_down [expr {($core_x1 - $core_x0) / 4.0 - 2 * $ram_width - 2 * $halo}] $site]
set pair_width [expr {2 * $ram_width + 2 * $halo + $channel_width}]
set strip [expr {24 * 0.27}]
set row_y [expr {$core_y0 + [snap_down [expr {$core_y1 - $strip - $halo - $ram_height - $core_y0}] $stack]}]
set strip [expr {$core_y1 - $row_y - $ram_height - $halo}]
puts [format "floorplan: tone row of four pairs %.2f um wide, channels of %.2f um, a strip of %.2f um" \
    $pair_width $channel_width $strip]
for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$core_x0 + $pair * $pair_width}]
    place_fixed [dict get $banks $pair] $x $row_y MY
    place_fixed [dict get $banks [expr {$pair + 4}]] [expr {$x + $pair_width - $ram_width}] $row_y R0
}
set field_y1 [expr {$row_y - $halo}]

# Working buffer in the middle of the main field, two columns back to back with the
# pins facing out to the butterfly lanes on either side.
set buffers [macro_insts fakeregfile_64x64]
if {[llength $buffers] != 4} {
    error "floorplan: expected 4 fakeregfile_64x64, found [llength $buffers]"
}
set rf_width [um [[[lindex $buffers 0] getMaster] getWidth]]
set rf_height [um [[[lindex $buffers 0] getMaster] getHeight]]
set rf_pitch [snap_up $rf_height $stack]
set middle_x [snap [expr {($core_x0 + $core_x1) / 2.0}] $site]
set middle_y [expr {$core_y0 + [snap [expr {($field_y1 - $core_y0 - $rf_pitch - $rf_height) / 2.0}] $stack]}]
foreach inst $buffers slot {0 1 2 3} {
    if {$slot < 2} {
        set x [expr {$middle_x - $rf_width}]
        set orient R0
    } else {
        set x $middle_x
        set orient MY
    }
    place_fixed $inst $x [expr {$middle_y + ($slot % 2) * $rf_pitch}] $orient
}

# Tap store on the south edge west of the middle, facing east to the canceller and the
# register path. Resource map on the south edge east of the middle, facing west to the
# sequencer. Filter history on the east edge below the report corner, facing west.
set small_rams [macro_insts fakeram7_128x64]
if {[llength $small_rams] != 2} {
    error "floorplan: expected 2 fakeram7_128x64, found [llength $small_rams]"
}
set map {}
set history {}
foreach inst $small_rams {
    if {[string match *sequencer* [$inst getName]]} {
        set map $inst
    } elseif {[string match *l3_filter* [$inst getName]]} {
        set history $inst
    }
}
if {$map eq "" || $history eq ""} {
    error "floorplan: resource map and filter history not found"
}
set small_width [um [[$map getMaster] getWidth]]
place_fixed $tap_store [snap [expr {$middle_x - $rf_width - 24.0 - $ram_width}] $site] $core_y0 MY
place_fixed $map [snap [expr {$middle_x + $rf_width + 24.0}] $site] $core_y0 R0
place_fixed $history [expr {$core_x1 - $small_width}] \
    [expr {$core_y0 + [snap [expr {0.3 * ($field_y1 - $core_y0)}] $stack]}] R0

# Halos and rows
# Rows end 2 um from every macro, and no piece under 14 um is kept beside one, because
# such a piece gets no tap.
foreach inst [macro_insts] {
    odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
}
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $halo -halo_width_y $halo
set dropped 0
foreach row [[ord::get_db_block] getRows] {
    if {[um [[$row getBBox] dx]] < 14.0 - 1e-6} {
        odb::dbRow_destroy $row
        incr dropped
    }
}
puts "floorplan: $dropped row pieces under 14 um dropped"
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -distance 25 \
    -halo_width_x $halo -halo_width_y $halo

# Pins
# The north edge keeps the front end's order from flow/north_pins.csv, with the tone
# group from the west edge and the report group ending at the east edge.
set pin_pitch 0.576
set table [open $::env(NORTH_PINS)]
set tone {}
set report {}
while {[gets $table line] >= 0} {
    if {[string match #* $line] || [string match position,* $line] || $line eq ""} {
        continue
    }
    lassign [split $line ,] position group pin
    if {$group eq "tone"} {
        lappend tone $pin
    } else {
        lappend report $pin
    }
}
close $table
set x [snap [expr {$core_x0 + 1.0}] 0.048]
foreach pin $tone {
    place_pin -pin_name $pin -layer M5 -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}
set tone_end $x
set x [snap [expr {$core_x1 - 1.0 - ([llength $report] - 1) * $pin_pitch}] 0.048]
if {$x < $tone_end + 10.0} {
    error "floorplan: the north edge has no room for the gap between the pin groups"
}
foreach pin $report {
    place_pin -pin_name $pin -layer M5 -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}

# South edge
# Release 2.0 replaces release 1.0 in place, so every south pin keeps the place that
# release 1.0's LEF gives it, from flow/south_pins.csv. The scan stitch builds each
# chain from the flops nearest its pins and leaves the pins where they are.
# A derivative of another width gives each pin from the middle of release 1.0's die
# (a from_middle column). The group then stands as far off the middle as there, moved
# as one onto the M5 tracks, so that it keeps release 1.0's spacing exactly.
set table [open $::env(SOUTH_PINS)]
set rows {}
set centred 0
while {[gets $table line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
        continue
    }
    if {[string match pin,* $line]} {
        set centred [expr {[lindex [split $line ,] 2] eq "from_middle"}]
        continue
    }
    lassign [split $line ,] pin layer x y edge
    if {$edge ne "south"} {
        error "floorplan: $pin is on the $edge edge in $::env(SOUTH_PINS)"
    }
    lappend rows [list $pin $layer $x $y]
}
close $table
set shift 0.0
if {$centred} {
    set first_x [expr {$die_width / 2.0 + [lindex $rows 0 2]}]
    set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer [lindex $rows 0 1]]]
    set nearest ""
    foreach track [$tracks getGridX] {
        if {$nearest eq "" || abs([um $track] - $first_x) < abs($nearest - $first_x)} {
            set nearest [um $track]
        }
    }
    set shift [expr {$die_width / 2.0 + $nearest - $first_x}]
    puts [format "floorplan: south pins from the die's middle at %.3f um, %.3f um onto the tracks" \
        [expr {$die_width / 2.0}] [expr {$nearest - $first_x}]]
}
set placed {}
foreach row $rows {
    lassign $row pin layer x y
    set x [format %.3f [expr {$x + $shift}]]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    lappend placed $pin
}
foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {$name ni $tone && $name ni $report && $name ni $placed} {
        error "floorplan: $name is in neither pin table"
    }
}
puts "floorplan: [llength $placed] south pins from $::env(SOUTH_PINS)"

connect_supplies

report_design_area
save_stage floorplan 1
