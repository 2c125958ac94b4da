# Settings of laypnr's own, sourced by the layout stages of both levels

# Setup repair works longer and places again on new logic.
set_effort high

# Repair goes on past the worst end, so that a path that only the RTL can mend leaves the rest closed.
set_opt_config -close_reachable 1

# Layer preference of chosen nets, which estimates, repairs and the routers keep to; the layout's
# scripts call it for their long wires by this name, whatever tool runs them.
proc keep_on_layers {nets layers} {
    if {[llength $nets]} { set_net_routing -layers $layers $nets }
}

# Options of the placer's own for the top's global placement. Its timing mode spreads registers
# along long late paths: at the top that strung the merge unit's dividers 400 um apart along the
# band after the result links (-140 ps inside the merge unit), so the top places without it.
proc placement_options {} { return {-skip_register_spreading} }

# Detailed routing can end with a few violations where its last passes keep undoing each other. The
# router's own mending pass is tried on them, the routed design is checked again into REPORT, in the
# router's report format, and the count of what remains is returned.
proc mend_route {report} {
    finish_route
    drt::check_drc -output_file $report
    set in [open $report]
    set count [regexp -all -line {^violation type:} [read $in]]
    close $in
    return $count
}

# Timing repair on a routed design: the tool's loop of repair on extracted parasitics, reroute of what
# changed and extraction again, which keeps a round only where it gains and puts back cells whose
# reroute leaves violations. ROUTE_ARGS go to the detailed router, RULES are the kit's extraction rules.
# The session's parasitics afterwards are the loop's working ones; the caller extracts for reports.
proc repair_on_routes {setup_margin hold_margin route_args rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -route_args $route_args
}

# Wire estimates from the kit's extraction rules in place of the platform's flat values per layer,
# which the top's scripts still read first for the layers that carry only supplies. On the routed top
# of 671d96b's flow the flat values read the worst slow-corner setup slack as -19.7 ps on placement
# estimates, and the rules -92.9, against -89.4 extracted.
proc estimate_from_rules {rules} {
    set_extraction_rules_file -flow $rules
}
