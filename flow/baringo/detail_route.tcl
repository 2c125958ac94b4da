# Detailed routing of the top

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/9_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
wire_values
layout_settings

estimate_parasitics -global_routing
corner_summary "global routes:"

# Signal wires stay on M2 to M7, and M1 serves pin access only. M8 and M9 carry the supply alone.
# A route that has not closed in 40 minutes is stopped with its violations left, so that the check
# below fails it.
set reports $::env(BUILD_DIR)/reports
set drc_report $reports/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_time_limit 2400 -verbose 1

# violations and open nets
# The router lists each violation left in its report. A net with two or more pins and no wire is
# counted as unrouted. A database with either is kept under its own name for inspection, and the
# stage fails.
proc route_violations {report} {
    set in [open $report]
    set count [regexp -all -line {^violation type:} [read $in]]
    close $in
    return $count
}
set violations [route_violations $drc_report]
# Where the count stops falling, the router ends its call with violations left; a further call goes
# on from its wires. On the build of 750d7e2's RTL the first call left 77 violations over the SRAMs'
# pin edges, and a second one closed the route in under a minute.
for {set call 2} {$violations && $call <= 3} {incr call} {
    puts "detailed route: $violations violations, call $call"
    detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_time_limit 1200 -verbose 1
    set violations [route_violations $drc_report]
}
# A few violations can stay where the router's last passes undo each other; its mending pass is
# tried on them, and the check after it rewrites the report.
if {$violations} {
    puts "detailed route: $violations violations before mending"
    set violations [mend_route $drc_report]
}
# Where violations are still left, the nets that the report names lose their wires and are routed
# again from new global routes. On the build of f40ed59's RTL the calls and the mending stalled at 42
# violations at the SRAM pin edges beside SRAMs 2 and 3 (read data nets into their wrappers' gates),
# where the global route had overflowed on two gcell edges; one such round closed the route.
proc reroute_reported_nets {report} {
    set in [open $report]
    set text [read $in]
    close $in
    set block [ord::get_db_block]
    set nets {}
    foreach name [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]] {
        set net [$block findNet [string range $name 4 end]]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        lappend nets $net
    }
    global_route -start_incremental
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    return [llength $nets]
}
for {set round 1} {$violations && $round <= 2} {incr round} {
    puts "detailed route: $violations violations, [reroute_reported_nets $drc_report] nets routed again"
    detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_time_limit 1200 -verbose 1
    set violations [route_violations $drc_report]
    if {$violations} {
        set violations [mend_route $drc_report]
    }
}

set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
puts "detailed route: $violations violations, [llength $unrouted] unrouted nets"
if {$violations || [llength $unrouted]} {
    write_db $::env(BUILD_DIR)/10_detail_route_violations.odb
    error "detailed route left $violations violations, listed in $drc_report, and [llength $unrouted] unrouted nets ([lrange $unrouted 0 9])"
}

save_stage 10_detail_route
