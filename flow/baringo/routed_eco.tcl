# Slew ECO on the routed top: a buffer halfway along each net whose slew is over the limit
#
# The layout tool's repair on routes judges each of its rounds by slack and undoes those that lose.
# Rounds that buffered slew came out behind on setup and were undone, so it ended with slews over
# the limit: on the build of 9725587's flow, 79 pins at SS at sign-off (worst rebuffer7612/A at
# 0.601 ns) and 80 in the flow's own timing, on long wires along the band. A plain repair of slew on
# the routed top re-planned thousands of nets from estimates (9,180 buffers, 37,093 nets to route
# again, over 180,000 router violations), so this ECO edits only the nets that break the limit: a
# buffer halfway between the driver and its loads takes all the loads, the new buffers alone are
# legalized, and only the nets that changed are routed again, from the global routes kept for the
# rest (global_route -start_incremental and -end_incremental around the edits).
#
# The caller has read the database and constraints, set wire values and layout settings, and gives
# the extraction rules and the router's options. Returns the number of nets buffered.

proc slew_violators {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return $pins
}

proc buffer_slow_nets {rules route_args} {
    extract_for_timing $rules
    set block [ord::get_db_block]
    set pins [slew_violators]
    puts "slew ECO: [llength $pins] pins over the slew limit before"
    set nets {}
    foreach pin $pins {
        set net [get_nets -quiet -of [get_pins $pin]]
        if {$net eq ""} { error "slew ECO: no net at $pin" }
        dict set nets [get_full_name $net] 1
    }
    if {![dict size $nets]} { return 0 }

    global_route -start_incremental
    set touched {}
    set added {}
    dict for {name _} $nets {
        set net [$block findNet $name]
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        if {$driver eq "" || ![llength $loads]} {
            puts "slew ECO: $name left as it is (no cell drives it, or no cell loads it)"
            continue
        }
        lassign [$driver getAvgXY] - dx dy
        set lx 0.0
        set ly 0.0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] - x y
            set lx [expr {$lx + $x}]
            set ly [expr {$ly + $y}]
        }
        set lx [expr {$lx / [llength $loads]}]
        set ly [expr {$ly / [llength $loads]}]
        set location [list [ord::dbu_to_microns [expr {round(($dx + $lx) / 2)}]] \
            [ord::dbu_to_microns [expr {round(($dy + $ly) / 2)}]]]
        set load_pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
        set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $load_pins -location $location \
            -buffer_name slew_eco -net_name slew_eco]
        set inst [$block findInst [get_full_name $buffer]]
        lappend added $inst
        dict set touched $name $net
        set out [[$inst findITerm Y] getNet]
        dict set touched [$out getName] $out
    }

    # Only the new buffers move into legal places.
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

    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
    extract_for_timing $rules
    puts "slew ECO: [llength $added] nets buffered, [llength [slew_violators]] pins over the slew limit after"
    return [llength $added]
}
