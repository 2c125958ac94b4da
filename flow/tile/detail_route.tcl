# Detailed routing of the tile

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/10_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
layout_settings

# readiness
# Detailed routing starts only from global routes whose timing is nearly met: setup at the slow
# corner within 20 ps, under 3% of the period, and hold at the fast corner within 2 ps. Overflow
# has already stopped the global route.
estimate_parasitics -global_routing
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
puts [format "global routes: slow setup %.1f ps, fast hold %.1f ps" $setup $hold]
if {$setup < -20 || $hold < -2} {
    error [format "timing at global route is not nearly met (slow setup %.1f ps, fast hold %.1f ps)" $setup $hold]
}

# Signal wires stay on M2 to M6, and M1 serves pin access only. M7 and above belong to the top.
# A route that has not closed in 40 minutes is stopped with its violations left, so that the
# check below fails it.
set reports $::env(BUILD_DIR)/reports
set drc_report $reports/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M6 \
    -droute_time_limit 2400 -verbose 1

# violations
# The router lists each violation left in its report. A database with violations is kept under
# its own name for inspection, and the stage fails.
set in [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $in]]
close $in
puts "detailed route: $violations violations"
if {$violations} {
    write_db $::env(BUILD_DIR)/11_detail_route_violations.odb
    error "detailed route left $violations violations, listed in $drc_report"
}

save_stage 11_detail_route
