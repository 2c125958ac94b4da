# Last slew ECO on the routed and repaired top
#
# The repair's last step, a hold repair on constraints read again, reroutes what it touches, and on
# the routed top of b193bb5's flow it left two pins over the 320 ps slew limit in the final timing
# (u_sram_6.rdata[74] D at 366 ps behind a BUFx2 repair buffer, and rdata[27] at 324 ps), after the
# repair's own slew ECO had left none. This stage runs that slew ECO once more, on the repaired
# database, with the test ports' case analysis lifted for the search, runs the repair's threshold ECO
# once more, pads the register inputs still short of hold at FF, and checks the route as the repair
# does. Every judgement here rests on the open extractor's parasitics, as sign-off's do (see the
# open extraction's file). It is a stage of its own so that a change here redoes only this stage and
# the finish.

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
source $::env(FLOW_DIR)/open_extraction.tcl

open_extraction repaired
corner_summary "before the last slew ECO:"
puts "slew ECO: [buffer_slow_nets $rules $route_args 290.0 320.0 {scan_en 0 test_mode 0} {open_extraction slew_eco} \
    open_slow_pins] nets buffered"
corner_summary "after the last slew ECO:"

# Setup is thin here: on the routed top of b193bb5's flow this session read the repaired database at
# -6.5 ps at SS before and after the five new buffers, where the repair's session had ended at +1.3
# and the final timing read +3.0. The cells of every path under 25 ps take their SLVT twins, as in
# the repair's threshold ECO, where hold keeps 10 ps; no wire moves. On that database this changed
# 648 cells and took setup to +15.8 ps, with hold at +10.0 ps at FF.
puts "threshold ECO: [faster_cells_on_late_paths 25.0 10.0] cells changed"
corner_summary "after the threshold ECO:"

# Hold pads
# On the routed top of aa87e11's flow the final timing read the fill data inputs into the fill
# writer's spare and beat registers at +1.1 ps of hold at FF, with 69 to 103 ps of setup at SS on the
# same ends; the repair's last hold round had ended at +2.6. After each extraction the constraints
# are read again, so that the port budgets count from the finished tree as sign-off's do, and every
# register input under MARGIN ps of hold at FF whose setup at SS is at least SETUP_KEEP ps gets a
# BUFx2 of its own in front, for at most two rounds. Only the new buffers are legalized, and the nets
# that changed are routed again. On the open extractor's parasitics of the clean-checkout build of
# a2b48ff's flow, 13 register inputs were under 0 ps of hold at FF, 446 under 8 and 782 under 10,
# all but one of them with 20 ps of setup or more; the pads ask 8 ps, with 20 ps of setup kept.
proc pad_short_holds {margin setup_keep route_args} {
    set block [ord::get_db_block]
    set padded 0
    for {set round 1} {$round <= 2} {incr round} {
        if {$round > 1} { open_extraction hold_pads_$round }
        set pins {}
        foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 5000 \
                -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            if {![regexp {^(.*)/(D|SI)$} $name -> inst_name]} continue
            if {[$block findInst $inst_name] eq "NULL"} continue
            set setup [get_property $pin slack_max]
            if {$setup eq "" || $setup eq "INF" || $setup < $setup_keep} continue
            lappend pins $name
        }
        puts "hold pads, round $round: [llength $pins] register inputs under $margin ps of hold at FF with $setup_keep ps of setup or more"
        if {![llength $pins]} break
        global_route -start_incremental
        set added {}
        set touched {}
        foreach name $pins {
            regexp {^(.*)/(D|SI)$} $name -> inst_name term
            set inst [$block findInst $inst_name]
            set iterm [$inst findITerm $term]
            set old [$iterm getNet]
            lassign [$inst getLocation] x y
            set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_pad -net_name hold_pad]
            lappend added [$block findInst [get_full_name $buffer]]
            dict set touched [$old getName] $old
            set new_net [$iterm getNet]
            dict set touched [$new_net getName] $new_net
        }
        set new {}
        foreach inst $added { dict set new $inst 1 }
        set held {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new $inst]} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        detailed_placement
        foreach inst $held { $inst setPlacementStatus PLACED }
        global_connect
        dict for {net_name net} $touched {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
        detailed_route {*}$route_args
        incr padded [llength $added]
    }
    return $padded
}
puts "hold pads: [pad_short_holds 8.0 20.0 $route_args] buffers added"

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
set ::open_slew_detect 320.0
open_extraction routed_slew
corner_summary "after the hold pads and the route check:"

# A pad and its wires take some 30 ps at SS for some 15 at FF, and the reroutes move other nets a
# little, so a padded end can come out short of setup. On the clean-checkout build of a2b48ff's flow
# three padded fill data inputs into the holding register did (u_fill.sram_wdata[108] at +0.6 ps,
# with +12.1 ps of hold at FF). No wire moves after this point and the parasitics are sign-off's, so
# the threshold ECO runs once more with 3 ps of hold kept, to give such ends back setup from their
# excess of hold.
puts "threshold ECO after the pads: [faster_cells_on_late_paths 25.0 3.0] cells changed"
corner_summary "at the end of the stage:"
puts "routed slew ECO: [llength [open_slow_pins]] pins over the slew limit at the end of the stage in the open timer"

save_stage 12_routed_slew
