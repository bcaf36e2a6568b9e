# Worst clock gating check of a routed layout, over every gate and over the SRAM gates,
# with a sign-off run's extraction at one corner
# openroad -no_init -exit scripts/gating_slack.tcl  (GATING_DEF, GATING_SPEF, GATING_CORNER, GATING_SDC, PLATFORM_DIR)

foreach name {GATING_DEF GATING_SPEF GATING_CORNER GATING_SDC PLATFORM_DIR} {
    if {![info exists ::env($name)] || ![file exists $::env($name)] && $name ne "GATING_CORNER"} {
        puts "MISS: $name is not set or does not exist"
        exit 2
    }
}
set platform $::env(PLATFORM_DIR)
set corner $::env(GATING_CORNER)
if {$corner ni {SS FF}} {
    puts "MISS: GATING_CORNER is $corner, not SS or FF"
    exit 2
}

# Views of the corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(GATING_DEF)
set ::clock_tree_built 1
read_sdc $::env(GATING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GATING_SPEF)

# Setup at SS, hold at FF
set side [expr {$corner eq "SS" ? "max" : "min"}]
foreach {label pattern} {"every gate" ICG* "SRAM gates" ICGx8DC*} {
    set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ $pattern"] -filter "name == ENA"]
    if {![llength $pins]} {
        puts "MISS: no enable pin of a $pattern cell"
        exit 2
    }
    set path [lindex [find_timing_paths -path_delay $side -to $pins -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        puts "MISS: no timed path to the enables of $label"
        exit 2
    }
    puts [format "gating %s %s, %s (%d enables): %+.1f ps at %s" \
        [expr {$side eq "max" ? "setup" : "hold"}] $corner $label [llength $pins] [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
