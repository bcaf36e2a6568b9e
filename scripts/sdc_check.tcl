# A hand-off SDC read as an integrator reads it, with the kit's LEF and Liberty and the
# hand-off netlist only

source [file join [file dirname [info script]] .. flow common.tcl]

set report ""
if {[info exists ::env(SDC_CHECK_REPORT)]} {
    set report [open $::env(SDC_CHECK_REPORT) w]
}
proc say {text} {
    global report
    puts $text
    if {$report ne ""} {
        puts $report $text
        flush $report
    }
}

foreach name {SDC_CHECK_FILE SDC_CHECK_NETLIST} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        say "MISS: $name is not set or names no file"
        exit 2
    }
}
set sdc $::env(SDC_CHECK_FILE)
set label [file tail $sdc]

set misses 0
proc miss {text} {
    global label misses
    say "MISS $label: $text"
    incr misses
}

# Plain SDC
# Every command must be one of SDC's, every bracket an object query, and no word may read
# a Tcl variable. Names in braces are taken as they stand, since the netlist's names hold
# brackets and dollar signs.
set sdc_commands {
    current_design set_units set_hierarchy_separator
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_sense set_sense set_clock_gating_check
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    group_path set_max_time_borrow set_data_check set_min_pulse_width
    set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing
    set_ideal_network set_ideal_latency set_ideal_transition
    set_driving_cell set_drive set_input_transition set_load set_fanout_load set_port_fanout_number
    set_resistance set_timing_derate set_operating_conditions set_wire_load_model set_wire_load_mode
    set_max_transition set_max_capacitance set_min_capacitance set_max_fanout set_max_area
}
set queries {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
    all_inputs all_outputs all_clocks all_registers current_design list
}

set handle [open $sdc]
set lines [split [read $handle] \n]
close $handle

set sources 0
set command ""
set number 0
foreach line $lines {
    incr number
    if {$command eq ""} {
        set first $number
    }
    append command $line \n
    if {[regexp {(^|[^\\])(\\\\)*\\$} $line] || ![info complete $command]} {
        continue
    }
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#"} {
        continue
    }
    set literal $text
    while {[regsub -all {\{[^{}]*\}} $literal {} literal]} {}
    set word ""
    regexp {^([^\s\[\]{};]+)} $literal -> word
    if {$word eq "source"} {
        miss "line $first sources a file ([string range $text 0 79])"
        incr sources
    } elseif {$word ni $sdc_commands} {
        miss "line $first: $word is no SDC command"
    }
    foreach {call name} [regexp -all -inline {\[\s*([^\s\[\]]+)} $literal] {
        if {$name ni $queries} {
            miss "line $first calls $name"
        }
    }
    if {[string first "\$" $literal] >= 0} {
        miss "line $first reads a Tcl variable"
    }
    if {[string first ";" $literal] >= 0} {
        miss "line $first holds more than one command"
    }
}
if {$command ne ""} {
    miss "line $first starts a command that never ends"
}

# Reader
# A file that sources another is not read, so that nothing outside the views is loaded.
read_views slow
read_verilog $::env(SDC_CHECK_NETLIST)
link_design $design

if {$sources} {
    say "$label was not read, because it sources a file"
} else {
    with_output_to_variable messages {
        set failed [catch {read_sdc $sdc} error]
    }
    foreach message [split $messages \n] {
        if {[regexp -nocase {warning|error} $message]} {
            miss "reader: [string trim $message]"
        }
    }
    if {$failed} {
        miss "reader stopped: $error"
    }

    # Unconstrained endpoints and ports without delays
    with_output_to_variable findings {
        check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
            -multiple_clock -loops -generated_clocks
    }
    set findings [lsearch -all -inline -not -regexp [split $findings \n] {^\s*$}]
    if {[llength $findings]} {
        miss "check_setup: [string trim [lindex $findings 0]]"
        foreach finding [lrange $findings 1 19] {
            say "      [string trim $finding]"
        }
    }
}

if {$misses} {
    say "sdc check: $label has [expr {$misses == 1 ? "1 miss" : "$misses misses"}]"
    exit 1
}
say "ok $label: plain SDC, read without a warning, every endpoint constrained"
