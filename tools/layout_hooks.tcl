# Commands of the router's own that the layout stages call through these procedures

# Extraction with the kit's rules, handed to the timer without a coupling list
proc extract_routed {rules} {
    set_extraction_rules_file $rules
    extract_parasitics -for_timing
}

# Clock trees with bounded skew and sink slew. The router would otherwise copy clock
# gates, which the equivalence check then has to pair.
proc build_clock_trees {root_buffer buffers max_skew max_slew} {
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers \
        -max_skew $max_skew -max_slew $max_slew -no_gate_clones
}

# Opens, dead ends and rings in the routed metal
proc check_routed_wires {} {
    check_wiring
}

# Routed leaves of the clock tree over the slew aim, rerouted and extracted each round.
# With a skew limit the rounds are judged by the routed skew as well.
proc repair_routed_clock_slew {rules max_slew max_skew} {
    set_extraction_rules_file $rules
    repair_clock_tree -max_slew $max_slew -max_skew $max_skew -rounds 2
}

# Routed repair of setup, hold and limits, with extraction and rerouting in each round.
# The repair sizes and buffers only: rebuilt logic around the multiplier outputs left 148
# registers that the sign-off check against the RTL could no longer pair.
proc repair_routed {rules reports} {
    set_extraction_rules_file $rules
    set_opt_config -keep_logic 1

    # Hold margin
    # The stages before routing repair hold to zero, and only this one keeps a margin.
    # Sign-off's extraction read hold at the fast corner at most 2.4 ps below this
    # repair's own on every end with less than 20 ps. At 832 ps a margin of 5 ps left
    # 5.2 ps at sign-off, under release 2.2's 7.4 ps, so the repair keeps 10 ps.
    set hold_margin 10

    repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin $hold_margin \
        -route_args [list -output_drc $reports/eco_drc.rpt -verbose 0 -droute_time_limit 900]

    # The first pass leaves a few long scan links over the slew limit and little setup in
    # hand, so a second one asks for margin on both.
    repair_routed_timing -rounds 2 -setup_margin 30 -hold_margin $hold_margin \
        -design_args {-slew_margin 15 -cap_margin 10} \
        -route_args [list -output_drc $reports/eco_drc.rpt -verbose 0 -droute_time_limit 600]
}

# Violations left in the routed design, counted without routing
proc check_route_rules {report} {
    detailed_route -check_only -output_drc $report
}

# Small edits of the routed design (placed cells and wires of changed nets only): the
# session opens before the edits, and the edits are then placed, routed and extracted.
proc open_routed_edits {} {
    follow_edits
}

proc route_routed_edits {reports} {
    set result [follow_edits -detailed -route_args [list -output_drc $reports/eco_edits_drc.rpt -verbose 0]]
    global_route -end_incremental
    return $result
}
