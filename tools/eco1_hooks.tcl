# Tool commands of the ECO stage (flow/eco1.tcl), which calls these procedures

# The router's own netlist update: registers, macros and ports take the signals of the
# new netlist, and every cell that still serves stays where it is. New cells get a place
# near their nets that is not yet legal.
proc eco_update_netlist {netlist} {
    update_netlist $netlist
}

# Routed repair of what the ECO left: setup and hold with extraction and rerouting in
# each round, with the margins of the released flow's second repair pass.
proc eco_repair {reports} {
    set_opt_config -keep_logic 1
    repair_routed_timing -rounds 2 -setup_margin 3 -hold_margin 5 \
        -design_args {-slew_margin 15 -cap_margin 10} \
        -route_args [list -output_drc $reports/eco1_drc.rpt -verbose 0 -droute_time_limit 600]
    check_wiring
}
