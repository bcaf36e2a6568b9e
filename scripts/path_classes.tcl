# Endpoints of a layout database that miss setup or gating at a given clk period, or that
# have less slack than CLASSES_SLACK (ps)

source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {CLASSES_DB CLASSES_OUT CLASSES_PERIOD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "MISS: $name is not set"
        exit 2
    }
}
set layout $::env(CLASSES_DB)
if {![file isfile $layout]} {
    puts "MISS: $layout is missing"
    exit 2
}

# A database with a clock tree is timed with propagated clocks, one without on ideal ones.
read_views slow
read_db $layout
set block [ord::get_db_block]
set has_tree 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match *CLKBUF* [[$inst getMaster] getName]]} {
        set has_tree 1
        break
    }
}
set ::scan_free 0
set ::clock_tree_built $has_tree
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

# The SDC's period is replaced, and every absolute port delay stays as it is.
create_clock -name clk -period $::env(CLASSES_PERIOD) [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {$has_tree} {
    set_propagated_clock [all_clocks]
}

set has_wires 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set has_wires 1
        break
    }
}
if {$has_wires} {
    extract_routed $platform/rcx_patterns.rules
    set parasitics "extracted from the routed wires"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# One line per endpoint: slack in ps, the check, start point, end point
set slack_max [expr {[info exists ::env(CLASSES_SLACK)] ? $::env(CLASSES_SLACK) : 0}]
set out [open $::env(CLASSES_OUT) w]
puts $out "# [file tail $layout] at clk $::env(CLASSES_PERIOD) ps, clocks [expr {$has_tree ? {propagated} : {ideal}}], $parasitics, endpoints under $slack_max ps"
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max]
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set end_pin [get_property $path endpoint]
    set check setup
    if {[get_property $end_pin is_clock] || [string match */ENA [get_full_name $end_pin]] || [string match */SE [get_full_name $end_pin]]} {
        set check gating
    }
    puts $out [format "%.1f %s %s %s" $slack $check $start $end]
}
close $out
report_worst_slack -max
report_tns
puts "path_classes: [llength $paths] endpoints under $slack_max ps written to $::env(CLASSES_OUT)"
