# gatesyn synthesis of wildebeest_meas
# gatesyn tools/synth.tcl key value ...  (keys: top parameters threads sdc out libdir files,
# and core, the instance of the two-lane top inside a derivative's top)

set arg(core) ""
foreach {key value} $argv {
    set arg($key) $value
}
foreach key {top parameters threads sdc out libdir files} {
    if {![info exists arg($key)]} {
        error "synth.tcl: missing argument '$key'"
    }
}
set out $arg(out)
file mkdir $out
set_thread_count $arg(threads)

# Libraries: SS corner, LVT first so that its units and its cells lead
set corner SS
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $arg(libdir)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $arg(libdir)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The macro views are read last because the first library sets the time unit.
set macros {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64}
foreach macro $macros {
    read_liberty $arg(libdir)/$macro.lib
}

# Cell choice
# DFFHQx4 and the other Q-output or latch cells have no scan twin, so the scan swap
# after the floorplan could not replace them. Scan flops are left to the flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQNx*_* DHLx*_* DLLx*_* SDF*_*}

# Registers stay as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their borders for per-unit counts, and logic still moves across them.
set_keep_hierarchy -all -across -min_size 200

# The two-lane top takes LANES, and the derivative's top fixes its own.
set parameters {}
foreach parameter $arg(parameters) {
    lappend parameters -parameter $parameter
}
read_rtl -top $arg(top) {*}$parameters {*}$arg(files)
read_sdc -read_dir /opt/signoff $arg(sdc)

# Instantiated clock gates stay, also those that are always enabled.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] instantiated clock gates kept"

# Clock gating of enable registers
# The inferred gates come out with their test enable tied low, and the scan swap puts
# it on scan_en. write_hints adds them to the stages for the equivalence check.
set_clock_gating -cells ICGx4_ASAP7_75t_SL

synthesize -effort high -stages $out/stages
write_hints $out/stages
report_results
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate > $out/estimate.rpt
write_netlist -flat -paths $out/$arg(top).v
write_register_record -flat $out/registers.tsv

# Cell counts by unit and by threshold voltage
# In a derivative the units stand one level down, under the instance of the core.
set total 0
array set unit_cells {}
array set vt_cells {L 0 R 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $macros} {
        continue
    }
    incr total
    set name [get_full_name $cell]
    if {$arg(core) ne ""} {
        regsub "^$arg(core)\[/.\]" $name "" name
    }
    regexp {^[^/.]+} $name unit
    if {![string match u_* $unit]} {
        set unit top
    }
    incr unit_cells($unit)
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        incr vt_cells($vt)
    }
}
set report [open $out/unit_counts.rpt w]
puts $report [format "%-24s %8s" unit cells]
foreach unit [lsort [array names unit_cells]] {
    puts $report [format "%-24s %8d" $unit $unit_cells($unit)]
}
puts $report [format "%-24s %8d" total $total]
puts $report ""
foreach vt {L R SL} {
    puts $report [format "%-24s %8d %6.1f%%" "vt $vt" $vt_cells($vt) [expr {100.0 * $vt_cells($vt) / max($total, 1)}]]
}
close $report
set report [open $out/unit_counts.rpt]
puts [read $report]
close $report

# SLVT is capped at a quarter of the cells.
set slvt_share [expr {double($vt_cells(SL)) / max($total, 1)}]
if {$slvt_share > 0.25} {
    error "synth: SLVT cells are [format %.1f [expr {100 * $slvt_share}]]% of $total, above 25%"
}
