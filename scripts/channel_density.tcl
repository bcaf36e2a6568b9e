# Cell density in the tone row's channels, from a placed or routed DEF
# openroad -no_init -exit scripts/channel_density.tcl  (DENSITY_DEF, PLATFORM_DIR)

foreach name {DENSITY_DEF PLATFORM_DIR} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "channel_density: $name is not set or does not exist"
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
read_def $::env(DENSITY_DEF)

set block [ord::get_db_block]
set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set halo 2.0

# Tone banks by channel
set banks [dict create]
foreach inst [$block getInsts] {
    if {[regexp {g_channel\\?\[(\d)\\?\]\..*g_bank\\?\[(\d)\\?\]} [$inst getName] -> channel side]} {
        dict set banks $channel $side $inst
    }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
    puts "channel_density: the four channels' tone banks are not all in the DEF"
    exit 2
}

# A channel's rows run between the halos of its two banks, over the banks' height.
# Cells count by their centre.
puts [format "%-8s %8s %8s %8s %8s %6s" channel x0 x1 rows cells density]
set status 0
foreach channel {0 1 2 3} {
    if {![dict exists $banks $channel 0] || ![dict exists $banks $channel 1]} {
        puts "channel_density: channel $channel lacks a bank"
        exit 2
    }
    set west [[dict get $banks $channel 0] getBBox]
    set east [[dict get $banks $channel 1] getBBox]
    set x0 [expr {[$west xMax] / $unit + $halo}]
    set x1 [expr {[$east xMin] / $unit - $halo}]
    set y0 [expr {[$west yMin] / $unit}]
    set y1 [expr {[$west yMax] / $unit}]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
        }
    }
    set rows [expr {($x1 - $x0) * ($y1 - $y0)}]
    puts [format "%-8d %8.2f %8.2f %8.1f %8.1f %5.1f%%" $channel $x0 $x1 $rows $area [expr {100.0 * $area / $rows}]]
}
