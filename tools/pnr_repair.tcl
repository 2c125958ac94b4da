# Settings of laypnr's own for the top's repair after routing, sourced by that stage alone

# The tool's repair on a routed design in judged rounds (repair_on_routes in pnr_settings.tcl), for
# a pass that mends hold alone: slew and load are left to the functional pass.
proc repair_hold_on_routes {hold_margin route_args rules} {
    repair_routed_timing -setup_margin 0 -hold_margin $hold_margin -skip_design \
        -extract_args [list -ext_model_file $rules] -route_args $route_args
}
