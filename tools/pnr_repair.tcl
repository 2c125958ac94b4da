# Settings of laypnr's own for the top's clock tree stage and its repair after routing

# The tool's repair on a routed design in judged rounds (repair_on_routes in pnr_settings.tcl), for
# a pass that mends hold alone: slew and load are left to the functional pass.
proc repair_hold_on_routes {hold_margin route_args rules} {
    repair_routed_timing -setup_margin 0 -hold_margin $hold_margin -skip_design \
        -extract_args [list -ext_model_file $rules] -route_args $route_args
}

# The tool's evening-out of a standing clock tree, for the top's clock tree stage: rounds of resizing
# and moving its buffers, each kept only where the worst slack does not lose, within MAX_SKEW (ps).
proc even_clock_tree {max_skew} {
    repair_clock_tree -max_skew $max_skew -judge_by worst_slack
}

# The evening-out of a routed clock tree: each round is rerouted, extracted and kept only where the
# worst slack gains, within MAX_SKEW (ps).
proc even_routed_clock_tree {max_skew route_args rules} {
    repair_clock_tree -max_skew $max_skew -judge_by worst_slack \
        -route_args $route_args -extract_args [list -ext_model_file $rules]
}

# The top's functional repair on routes: rounds are routed for any gain, and at the end of a narrow
# miss late nets that go round are shortened and the clocks of late registers moved.
proc repair_all_gains_on_routes {setup_margin hold_margin route_args rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -all_gains \
        -extract_args [list -ext_model_file $rules] -route_args $route_args
}

# Extraction handed straight to the timer, for measuring between steps on a routed design.
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}
