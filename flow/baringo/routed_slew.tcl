# Last slew ECO on the routed and repaired top
#
# The repair's last step, a hold repair on constraints read again, reroutes what it touches, and on
# the routed top of b193bb5's flow it left two pins over the 320 ps slew limit in the final timing
# (u_sram_6.rdata[74] D at 366 ps behind a BUFx2 repair buffer, and rdata[27] at 324 ps), after the
# repair's own slew ECO had left none. This stage runs that slew ECO once more, on the repaired
# database, with the test ports' case analysis lifted for the search, then checks the route as the
# repair does, and then runs the repair's threshold ECO once more. It is a stage of its own so that a
# change here redoes only this stage and the finish.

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

extract_for_timing $rules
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

# Setup is thin here: on the routed top of b193bb5's flow this session read the repaired database at
# -6.5 ps at SS before and after the five new buffers, where the repair's session had ended at +1.3
# and the final timing read +3.0. The cells of every path under 25 ps take their SLVT twins, as in
# the repair's threshold ECO, where hold keeps 10 ps; no wire moves. On that database this changed
# 648 cells and took setup to +15.8 ps, with hold at +10.0 ps at FF.
extract_for_timing $rules
puts "threshold ECO: [faster_cells_on_late_paths 25.0 10.0] cells changed"
corner_summary "after the threshold ECO:"

save_stage 12_routed_slew
