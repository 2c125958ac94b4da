# Last slew ECO on the routed and repaired top
#
# The repair's last step, a hold repair on constraints read again, reroutes what it touches, and on
# the routed top of b193bb5's flow it left two pins over the 320 ps slew limit in the final timing
# (u_sram_6.rdata[74] D at 366 ps behind a BUFx2 repair buffer, and rdata[27] at 324 ps), after the
# repair's own slew ECO had left none. This stage runs that slew ECO once more, on the repaired
# database, with the test ports' case analysis lifted for the search, then checks the route as the
# repair does. It is a stage of its own so that a change here redoes only this stage and the finish.

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/11_routed_repair.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
wire_values
layout_settings

set build $::env(BUILD_DIR)
set reports $build/reports
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set route_args {-bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit 1800}
source $::env(PNR_REPAIR)
source $::env(FLOW_DIR)/routed_eco.tcl

corner_summary "before the last slew ECO:"
puts "slew ECO: [buffer_slow_nets $rules $route_args 290.0 320.0 {scan_en 0 test_mode 0}] nets buffered"
extract_for_timing $rules
corner_summary "after the last slew ECO:"

set drc_report $reports/12_routed_slew_drc.rpt
set violations [mend_route $drc_report]
for {set round 1} {$violations && $round <= 2} {incr round} {
    puts "routed slew ECO: $violations violations, [reroute_reported_nets $drc_report] nets routed again"
    detailed_route -output_drc $drc_report {*}$route_args -verbose 1
    set violations [mend_route $drc_report]
}
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
puts "routed slew ECO: $violations violations, [llength $unrouted] unrouted nets"
if {$violations || [llength $unrouted]} {
    write_db $build/12_routed_slew_violations.odb
    error "the last slew ECO left $violations violations, listed in $drc_report, and [llength $unrouted] unrouted nets ([lrange $unrouted 0 9])"
}

save_stage 12_routed_slew
