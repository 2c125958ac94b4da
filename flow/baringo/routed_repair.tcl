# Timing repair of the routed top on extracted parasitics, in one session for each mode: hold in
# shift mode first (REPAIR_MODE=shift), then setup and hold in functional mode (REPAIR_MODE=func),
# each round rerouted and extracted again

source $::env(FLOW_DIR)/corners.tcl

# Estimates before routing leave the routed top short of hold where the tree's branches came out
# apart (the setup unit into the dispatcher's staging registers, -27.8 ps at the fast corner) and
# short of setup on the tile bus across the band. A repair after routing that rerouted all it touched
# at once did not route again (the top's route record), so this one goes in rounds, each rerouted,
# extracted and judged, and a round that loses is undone.
#
# shift mode: only its constraints see the hold of the chains and of rst_n past the bypassed reset
# synchronizer. Its 5 ns period leaves setup to spare, so this pass mends hold alone. Slew and load
# are left to the functional pass, and on the tile chain outputs' wires, which switch in this mode
# only, to the clock tree stage's repair, which lifts their case analysis. (Mending slew and load
# here took 42 rounds of about a minute on the build of 275d281's flow, hold having closed in the
# first two.) The pass goes first so that the functional one sees its buffers.
#
# Each mode has a session of its own, since constraints read later add to those read before: after
# the shift mode's, the functional constraints kept rst_n's shift-mode input delay, and the repair
# began at -1,645 ps.
switch -- $::env(REPAIR_MODE) {
    shift {
        set from 10_detail_route
        set to 11_shift_repair
        set sdc $::env(SHIFT_SDC)
        set hold_only 1
    }
    func {
        set from 11_shift_repair
        set to 11_routed_repair
        set sdc $::env(SDC)
        set hold_only 0
    }
    default { error "routed repair: REPAIR_MODE is shift or func, not '$::env(REPAIR_MODE)'" }
}
read_db $::env(BUILD_DIR)/$from.odb
set ::clock_tree_built 1
read_sdc $sdc
wire_values
layout_settings

set build $::env(BUILD_DIR)
set reports $build/reports
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
# The reroutes keep to the detailed route's layers, and all of them together get at most 30 minutes.
set route_args {-bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit 1800}

# Margins: sign-off extracts the routed top with its own extractor, and this session's extraction
# reads it better. On the routed top of 9d86cc3's flow, the flow's timing read with sign-off's
# parasitics in place of its own gave setup -70.5 ps at SS where its own gave -53.8 (TNS -5,701
# against -5,033), so setup is mended to 15 ps. Hold is mended to 10 ps: on that build sign-off read
# -2.3 ps at FF on the request queue's data inputs where this repair had left +3.6, with the queue's
# gated branches 41.0 ps late, which the flow now avoids; on the build of 9725587's flow, with 15 ps
# asked, sign-off read +9.9 ps of hold, and the fill writer's data inputs, whose hold padding (five
# buffers, 142 ps at SS) sets their setup too, missed setup by 3.0 ps.
source $::env(PNR_REPAIR)
source $::env(FLOW_DIR)/routed_eco.tcl
if {$hold_only} {
    repair_hold_on_routes 10 $route_args $rules
} else {
    # The routed tree's branches come out apart by up to 146 ps at SS on the relay's RTL (the relay's
    # and the dispatcher's gated branches late), so the tree is evened out on the routes before the
    # data paths are repaired.
    # Gates of port registers that came out late are hung one level higher first (gate_moves.tcl).
    source $::env(FLOW_DIR)/gate_moves.tcl
    puts "gate moves: [move_late_gates 10.0 $rules $route_args] gates moved"
    even_routed_clock_tree 25 $route_args $rules
    repair_all_gains_on_routes 15 10 $route_args $rules
    # Nets that the repair left over the slew limit get a buffer halfway (routed_eco.tcl), and the
    # repair runs once more on what that leaves; its rounds are undone where they break a limit again.
    puts "slew ECO: [buffer_slow_nets $rules $route_args] nets buffered"
    # Gates whose enable, from an input port, still misses setup are hung some 20 ps later, where
    # their port registers stay within 26 ps of the mean in this session's timing (gate_moves.tcl).
    puts "enable moves: [delay_late_enables 20.0 26.0 $rules $route_args] gates moved"
    # Port registers on plain leaves that stand more than 28 ps from the mean at SS or FF: a late
    # one's leaf buffer takes SLVT, an early one's gets a buffer in front (gate_moves.tcl), ahead of
    # the repair that follows; sign-off allows 37.0 ps.
    puts "leaf ECO: [balance_port_leaves 28.0 0.0 $rules $route_args] leaf buffers changed"
    repair_all_gains_on_routes 15 10 $route_args $rules
    # The repair ends short of its 15 ps on the fill data inputs, whose registers are as short of time
    # on their outputs to the SRAMs, and sign-off reads those ports 10 to 13 ps later than this
    # session: the cells of every path under 25 ps take their SLVT twins where hold keeps 10 ps
    # (routed_eco.tcl). No wire moves for that.
    extract_for_timing $rules
    puts "threshold ECO: [faster_cells_on_late_paths 25.0 10.0] cells changed"
    # Clock gates whose enable is still short take a faster threshold voltage, their branch's root
    # buffer a slower one where that keeps their registers' inputs (routed_eco.tcl).
    puts "gate ECO: [faster_late_gates 25.0 10.0] gates changed"
    # Sign-off read 4 pins at up to 336 ps against the 320 ps limit where this session had read them
    # under it, two of them on scan_en's nets, which the functional constraints hold constant. A last
    # slew ECO buffers every net over 290 ps, with the test ports' case analysis lifted for the search.
    puts "slew ECO: [buffer_slow_nets $rules $route_args 290.0 320.0 {scan_en 0 test_mode 0}] nets buffered"
    # The port budgets count from the mean clock arrival as it stood when the constraints were read,
    # at the start of this session. On the routed top of the SRAM port copies' RTL this session ended
    # at +8.4 ps of hold at FF, where the final timing, which reads the constraints on the finished
    # tree, read -17.3 ps on the fill inputs into the fill writer's spare and beat registers. The
    # constraints are read once more on the tree as it now stands, and hold is mended on the routes
    # again.
    read_sdc $sdc
    repair_hold_on_routes 10 $route_args $rules
}
corner_summary "repaired in $::env(REPAIR_MODE) mode:"

# violations and open nets, as after the detailed route
set drc_report $reports/${to}_drc.rpt
set violations [mend_route $drc_report]
# On the build of f9db886's flow the reroutes of the functional repair left 46 violations at the
# SRAM pin edges beside SRAMs 2 and 3, as the first detailed-route calls had.
for {set round 1} {$violations && $round <= 2} {incr round} {
    puts "routed repair: $violations violations, [reroute_reported_nets $drc_report] nets routed again"
    detailed_route -output_drc $drc_report {*}$route_args -verbose 1
    set violations [mend_route $drc_report]
}
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
puts "routed repair: $violations violations, [llength $unrouted] unrouted nets"
if {$violations || [llength $unrouted]} {
    write_db $build/${to}_violations.odb
    error "the repair's reroutes left $violations violations, listed in $drc_report, and [llength $unrouted] unrouted nets ([lrange $unrouted 0 9])"
}

save_stage $to
