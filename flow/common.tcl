# Shared set-up of every layout stage

# Each stage keeps its database, DEF and reports in RESULTS_DIR/STAGE.
foreach name {DESIGN_NAME PLATFORM_DIR RESULTS_DIR SDC_FILE NUM_CORES LAYOUT_HOOKS} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set design $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)
source $::env(LAYOUT_HOOKS)

proc stage_file {stage suffix} {
    global results design
    file mkdir $results/$stage
    return $results/$stage/$design.$suffix
}

set macro_masters {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64}
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Repair keeps to the cells that synthesis may use, sizes scan flops only among their
# own kind, and adds no clock gate.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*}

# Before the clock tree a stage times the slow corner alone; from the tree on it loads
# slow and fast, each with its own Liberty and the typical SRAM views.
proc read_views {{corners slow}} {
    global platform macro_masters
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    foreach corner $corners {
        set tag [dict get {slow SS fast FF} $corner]
        set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach vt {LVT RVT SLVT} {
            foreach group {AO INVBUF OA SIMPLE} {
                set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
                read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
            }
            read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        foreach macro $macro_masters {
            read_liberty {*}$scene $platform/lib/NLDM/$macro.lib
        }
    }
}

proc read_stage {stage {corners slow}} {
    read_views $corners
    read_db [stage_file $stage odb]
    read_constraints
    set_routing_layers -signal M2-M7 -clock M4-M7
}

proc read_constraints {} {
    global platform
    read_sdc $::env(SDC_FILE)
    source $platform/setRC.tcl
    # The platform prices clock wires at 51 ohm/um; the tree is routed on M5 and above,
    # where M5 has 19.
    set_wire_rc -clock -layer M5
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

proc report_stage {stage {parasitics {estimate_parasitics -placement}}} {
    set reports [file dirname [stage_file $stage odb]]
    {*}$parasitics
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} > $reports/$stage.paths.rpt
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} > $reports/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.drv.rpt
    report_design_area
}

# SLVT may be at most a quarter of the cells (taps aside).
proc check_vt_mix {} {
    array set count {L 0 R 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
            incr count($vt)
            incr total
        }
    }
    puts [format "vt mix: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of %d cells" \
        [expr {100.0 * $count(L) / $total}] [expr {100.0 * $count(R) / $total}] [expr {100.0 * $count(SL) / $total}] $total]
    if {$count(SL) > 0.25 * $total} {
        error "SLVT cells are over a quarter of the design"
    }
}

proc save_stage {stage {def 0}} {
    write_db [stage_file $stage odb]
    if {$def} {
        write_def [stage_file $stage def]
    }
}

# Instances of the SRAM masters, found by master name
proc macro_insts {{master ""}} {
    global macro_masters
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {$name in $macro_masters && ($master eq "" || $name eq $master)} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc um {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}
