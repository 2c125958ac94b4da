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
# the extraction rules and the router's options. MEASURE, if given, is the command that brings the
# parasitics into the session in place of the layout tool's own extraction with those rules, and
# reads the constraints again; SEARCH, if given, the command that returns the pins over the detection
# limit in place of this session's own search. Returns the number of nets buffered.

proc slew_violators {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return $pins
}

# Pins whose slew is over DETECT_LIMIT (ps), or over the libraries' limits if it is empty. The limit
# is lowered for the search alone and set back to KIT_LIMIT after it. The ports in FREE_PORTS, a list
# of port and value, lose their case analysis for the search and get it back after, so that the nets
# that the constraints hold constant, such as scan_en's, are searched too: sign-off reports the slew
# on them in every mode.
proc slow_pins {detect_limit kit_limit free_ports} {
    if {$detect_limit ne ""} { set_max_transition $detect_limit [current_design] }
    foreach {port value} $free_ports { unset_case_analysis [get_ports $port] }
    set pins [slew_violators]
    foreach {port value} $free_ports { set_case_analysis $value [get_ports $port] }
    if {$detect_limit ne ""} { set_max_transition $kit_limit [current_design] }
    return $pins
}

proc buffer_slow_nets {rules route_args {detect_limit ""} {kit_limit ""} {free_ports {}} {measure {}} {search {}}} {
    if {![llength $measure]} { set measure [list extract_for_timing $rules] }
    if {![llength $search]} { set search [list slow_pins $detect_limit $kit_limit $free_ports] }
    {*}$measure
    set block [ord::get_db_block]
    set pins [{*}$search]
    puts "slew ECO: [llength $pins] pins over [expr {$detect_limit eq "" ? "the slew limit" : "$detect_limit ps"}] before"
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
    {*}$measure
    puts "slew ECO: [llength $added] nets buffered, [llength [{*}$search]] pins over\
        [expr {$detect_limit eq "" ? "the slew limit" : "$detect_limit ps"}] after, [llength [slew_violators]] over the limit"
    return [llength $added]
}

# Threshold-voltage ECO on the routed top: the cells of paths short of a setup target take the
# kit's fastest threshold voltage
#
# Sign-off's extraction reads the port paths of the routed top some 10 to 13 ps later than this
# session's: on the build of b8f5ab9's flow the fill data inputs into the fill writer's write data
# registers read +7.7 ps here (u_fill.sram_wdata[161], full extraction) and -5.1 ps at sign-off, of
# which 8.2 ps lay in the clock arrival at the registers that the port budget counts from and
# 5.6 ps in the data path. Those registers stand between the south edge and the SRAM column, and
# their outputs to the SRAMs are as short of time (+10.1 ps here), so moving their clock gains
# nothing. On the routed database a cell can change to its twin of another threshold voltage,
# which has the same outline and pins, so no wire moves: each combinational cell on a path whose
# slack is under SETUP_TARGET (ps) takes its SLVT twin, unless the hold slack at its outputs then
# falls under HOLD_MARGIN (ps), when it goes back. Registers, clock gates, blocks and SRAMs keep
# theirs, as do the cells that the flow holds (dont_touch: the tile bus and link trunks in the
# channels and the tiles' reset columns). Returns the number of cells changed.
proc faster_cells_on_late_paths {setup_target hold_margin} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set candidates {}
    set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $setup_target]
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} continue
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {$inst eq "NULL" || [dict exists $candidates [$inst getName]] || [$inst isDoNotTouch]} continue
            set master [$inst getMaster]
            if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base]} continue
            if {[$inst findITerm CLK] ne "NULL" || [string match ICG* $base]} continue
            set twin [$db findMaster ${base}_ASAP7_75t_SL]
            if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} continue
            dict set candidates [$inst getName] [list $inst $master $twin]
        }
    }
    set changed 0
    set kept_back 0
    dict for {name candidate} $candidates {
        lassign $candidate inst master twin
        $inst swapMaster $twin
        set hold 1e9
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_min]
            if {$slack < $hold} { set hold $slack }
        }
        if {$hold < $hold_margin} {
            $inst swapMaster $master
            incr kept_back
        } else {
            incr changed
        }
    }
    puts [format "threshold ECO: %d ends under %.1f ps, %d cells on their paths, %d changed to SLVT, %d kept back for hold" \
        [llength $ends] $setup_target [dict size $candidates] $changed $kept_back]
    return $changed
}

# Clock gates whose enable is short of time take a faster threshold voltage
#
# A clock gate checks its enable at its own clock pin with a setup time of some 67 ps at SS in RVT
# (ICGx1, at the slews of the fill writer's gates), 52 in LVT and 43 in SLVT. A faster gate also
# passes the clock sooner, which takes time from the inputs of its registers and gives it to their
# outputs; the gate's one load, the root buffer of its branch, can give that back by taking RVT. On
# the build of b8f5ab9's flow, with the threshold ECO, the fill writer's hold gate read (ps, this
# session): enable 5.9, register inputs 14.8 (hold 10.2), outputs 29.5 (hold 10.9); as SLVT with an
# RVT root buffer 27.8, 15.9 (10.2), 28.7 (11.0); as LVT alone its outputs' hold fell to 9.3.
# Each gate whose enable slack is under SETUP_TARGET tries LVT and SLVT, each with its root buffer
# as it is and as RVT, and keeps the one that leaves the most of the least of the three setup slacks,
# where neither hold slack falls under HOLD_MARGIN or under what it was. Returns the gates changed.
proc gated_registers {gate} {
    set found {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[$inst findITerm CLK] ne "NULL"} {
                lappend found $inst
            }
        }
    }
    return $found
}

# {enable setup, input setup, input hold, output setup, output hold} of a gate and its registers
proc gate_slacks {gate registers} {
    set enable [get_property [get_pins [$gate getName]/ENA] slack_max]
    set worst [dict create ds 1e9 dh 1e9 qs 1e9 qh 1e9]
    foreach inst $registers {
        foreach {pins setup hold} {D ds dh {Q QN} qs qh} {
            foreach name $pins {
                set pin [get_pins -quiet [$inst getName]/$name]
                if {$pin eq ""} continue
                dict set worst $setup [expr {min([dict get $worst $setup], [get_property $pin slack_max])}]
                dict set worst $hold [expr {min([dict get $worst $hold], [get_property $pin slack_min])}]
            }
        }
    }
    list $enable [dict get $worst ds] [dict get $worst dh] [dict get $worst qs] [dict get $worst qh]
}

proc faster_late_gates {setup_target hold_margin} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set changed 0
    foreach gate [$block getInsts] {
        set master [$gate getMaster]
        if {![regexp {^(ICG\w+)_ASAP7_75t_(R|L)$} [$master getName] -> base]} continue
        if {[$gate isDoNotTouch]} continue
        if {[get_property [get_pins [$gate getName]/ENA] slack_max] >= $setup_target} continue
        set registers [gated_registers $gate]
        set loads {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        set root ""
        set root_master ""
        set root_slow ""
        if {[llength $loads] == 1} {
            set root [lindex $loads 0]
            set root_master [$root getMaster]
            if {[regexp {^((BUF)\w+)_ASAP7_75t_(L|SL)$} [$root_master getName] -> root_base] && ![$root isDoNotTouch]} {
                set root_slow [$db findMaster ${root_base}_ASAP7_75t_R]
            }
        }
        lassign [gate_slacks $gate $registers] enable ds dh qs qh
        set best [list [expr {min($enable, $ds, $qs)}] $master $root_master]
        set text [format "gate ECO: %s, enable %.1f, inputs %.1f (hold %.1f), outputs %.1f (hold %.1f)" \
            [$gate getName] $enable $ds $dh $qs $qh]
        set hold_floor [list [expr {min($hold_margin, $dh)}] [expr {min($hold_margin, $qh)}]]
        foreach vt {L SL} {
            set twin [$db findMaster ${base}_ASAP7_75t_$vt]
            if {$twin eq "NULL" || $twin eq $master} continue
            $gate swapMaster $twin
            foreach root_twin [concat [list $root_master] [expr {$root_slow ne "" && $root_slow ne "NULL" ? [list $root_slow] : {}}]] {
                if {$root ne ""} { $root swapMaster $root_twin }
                lassign [gate_slacks $gate $registers] e s h o oh
                if {$h >= [lindex $hold_floor 0] && $oh >= [lindex $hold_floor 1] && min($e, $s, $o) > [lindex $best 0] + 0.5} {
                    set best [list [expr {min($e, $s, $o)}] $twin $root_twin]
                }
            }
            if {$root ne ""} { $root swapMaster $root_master }
        }
        $gate swapMaster [lindex $best 1]
        if {$root ne ""} { $root swapMaster [lindex $best 2] }
        if {[lindex $best 1] eq $master} {
            puts "$text; left as it is"
            continue
        }
        lassign [gate_slacks $gate $registers] enable ds dh qs qh
        puts [format "%s; now %s%s: enable %.1f, inputs %.1f (hold %.1f), outputs %.1f (hold %.1f)" $text \
            [[lindex $best 1] getName] [expr {$root ne "" && [lindex $best 2] ne $root_master ? " with [$root getName] as [[lindex $best 2] getName]" : ""}] \
            $enable $ds $dh $qs $qh]
        incr changed
    }
    return $changed
}

# Route the nets that a violation report names again, from new global routes, and return their
# count. The detailed route stage does the same where its calls stall.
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
