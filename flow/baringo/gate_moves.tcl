# Clock gates of late port registers hung one tree level higher, on the routed top
#
# Sign-off holds every register on a data port (req, fill, res) within 5% of the period, 37.0 ps, of
# those registers' mean clock arrival, in each corner. The request queue's entries, 288 registers
# behind each entry's clock gate, stretch along the band from x 32 to 397 um, and their gated branches
# come out late once routed: on the routed top of 9d86cc3's flow sign-off read entry 1 at 41.0 ps after
# the mean at SS and 49.7 at FF, and the flow's extraction 23.8 and 28.4 ps on average for the entry.
# Moving gates on placement estimates (the flow of b429db5) came out otherwise once routed, so the
# moves are made here, on the routed and extracted top, only one level up, and only where that brings
# the gate's port registers nearer the mean: the buffer that drives the gate is skipped, and the
# gate's clock input joins that buffer's input net. The nets that changed are routed again.
#
# The caller has read the database and constraints, set wire values and layout settings, and gives
# the extraction rules and the router's options. Returns the number of gates moved.

proc port_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach port [get_ports {req_* fill_* res_*}] {
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set cells [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $cells {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
            if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
            dict set found [$inst getName] $inst
        }
    }
    dict values $found
}

proc clock_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return $other }
    }
    return ""
}

# The clock gate above a register, through the tree's buffers; empty if none.
proc gate_above {inst} {
    set iterm [$inst findITerm CLK]
    while {1} {
        set driver [clock_driver $iterm]
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} { return $cell }
        if {![regexp {^(BUF|HB)} $master]} { return "" }
        set iterm [$cell findITerm A]
    }
}

proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "gate moves: no clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc register_arrival {inst scene} { clock_arrival [get_pins [$inst getName]/CLK] $scene }

# Spread of the port registers about their mean at SS and FF, for the log.
proc port_spread {label registers} {
    foreach scene {slow fast} {
        set arrivals [lmap inst $registers { register_arrival $inst $scene }]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set worst [tcl::mathfunc::max {*}[lmap a $arrivals { expr {abs($a - $mean)} }]]
        puts [format "gate moves, %s: %d port registers at %s, mean %.1f ps, farthest %.1f ps from it" \
            $label [llength $registers] $scene $mean $worst]
        dict set means $scene $mean
    }
    return $means
}

proc move_late_gates {late_limit rules route_args} {
    extract_for_timing $rules
    set registers [port_registers]
    if {![llength $registers]} { error "gate moves: no port registers found" }
    set means [port_spread "before" $registers]
    set gates {}
    foreach inst $registers {
        set gate [gate_above $inst]
        if {$gate ne ""} { dict lappend gates $gate $inst }
    }
    set moves {}
    dict for {gate members} $gates {
        set late [expr {[tcl::mathop::+ {*}[lmap inst $members { register_arrival $inst slow }]] / [llength $members] \
            - [dict get $means slow]}]
        set clock_input [$gate findITerm CLK]
        set driver [clock_driver $clock_input]
        set buffer [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} continue
        set gain [expr {[clock_arrival [get_pins [$buffer getName]/[[$driver getMTerm] getName]] slow] \
            - [clock_arrival [get_pins [$buffer getName]/A] slow]}]
        set move [expr {$late > $late_limit && $gain < 2 * $late}]
        puts [format "gate moves: %s, %d port registers %.1f ps after the mean at SS; its driver %s gives %.1f ps%s" \
            [$gate getName] [llength $members] $late [$buffer getName] $gain [expr {$move ? ", moved" : ""}]]
        if {$move} { lappend moves [list $clock_input [[$buffer findITerm A] getNet]] }
    }
    if {![llength $moves]} { return 0 }

    global_route -start_incremental
    set touched {}
    foreach move $moves {
        lassign $move clock_input net
        dict set touched [[$clock_input getNet] getName] [$clock_input getNet]
        dict set touched [$net getName] $net
        $clock_input disconnect
        $clock_input connect $net
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
    extract_for_timing $rules
    port_spread "after" $registers
    return [llength $moves]
}

# Clock gates whose enable misses setup, hung on a later tree net
#
# A gate's enable is checked at the gate's own clock pin, which stands some 190 ps up the tree from
# its registers, and an enable that comes from an input port has only what the port's budget leaves:
# on the build of 9725587's flow sign-off read fill_valid into the fill writer's hold gate at
# -14.0 ps, through three cells and a 77 ps setup of the gate at a 50 ps enable edge. The gate's clock
# input moves to a nearby net of the tree whose edge comes SHIFT ps later, within 6 ps, either
# straight or through a buffer of its own (BUFx12f, which came to 32 ps in front of this gate on the
# build of 9725587's flow); that puts the check that much later. The gate's port registers come as
# much later, and the move is made only where they stay within LATE_LIMIT ps of the mean. Their input
# paths gain on setup what they lose on hold. No net of the tree near that gate had an edge 20 ps
# after its own (the nearest were 16.4 ps before and 1.4 and 32.8 after), and the buffer alone, fed
# from the gate's own net, took its registers to 29.4 ps after the mean in this session's timing, some
# 39 at sign-off, whose extraction read the request queue's registers 10 ps later than this session's
# on the same build.
set enable_buffer BUFx12f_ASAP7_75t_L
set enable_buffer_delay 32.0
proc enable_slack {gate} {
    with_output_to_variable text { report_checks -path_delay max -to [get_pins [$gate getName]/ENA] -format end }
    if {![regexp {\s([-0-9.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} { return "" }
    return $slack
}

# Outputs of the clk tree's buffers outside the gates, with their places and SS arrivals.
proc tree_outputs {} {
    set block [ord::get_db_block]
    set found {}
    set queue [list [[$block findBTerm clk] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lassign [$inst getLocation] x y
            lappend found [list [$output getNet] $x $y [clock_arrival [get_pins [$inst getName]/Y] slow]]
            lappend queue [$output getNet]
        }
    }
    return $found
}

proc delay_late_enables {shift late_limit rules route_args} {
    extract_for_timing $rules
    set registers [port_registers]
    set means [port_spread "before enable moves" $registers]
    set gates {}
    foreach inst $registers {
        set gate [gate_above $inst]
        if {$gate ne ""} { dict lappend gates $gate $inst }
    }
    set outputs [tree_outputs]
    set reach [ord::microns_to_dbu 40.0]
    set moves {}
    dict for {gate members} $gates {
        set slack [enable_slack $gate]
        if {$slack eq "" || $slack >= 0} continue
        set late [expr {[tcl::mathop::+ {*}[lmap inst $members { register_arrival $inst slow }]] / [llength $members] \
            - [dict get $means slow]}]
        set clock_input [$gate findITerm CLK]
        set driver [clock_driver $clock_input]
        set now [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow]
        lassign [$gate getLocation] gx gy
        set best {}
        foreach output $outputs {
            lassign $output net x y arrival
            if {abs($x - $gx) + abs($y - $gy) > $reach} continue
            foreach buffered {0 1} {
                if {!$buffered && $net eq [$clock_input getNet]} continue
                set later [expr {$arrival - $now + ($buffered ? $::enable_buffer_delay : 0.0)}]
                set miss [expr {abs($later - $shift)}]
                if {![llength $best] || $miss < [lindex $best 0]} { set best [list $miss $net $later $buffered] }
            }
        }
        set text [format "enable moves: %s, enable slack %.1f ps at SS, port registers %.1f ps after the mean" \
            [$gate getName] $slack $late]
        if {![llength $best] || [lindex $best 0] > 6.0 || $late + [lindex $best 2] > $late_limit} {
            puts "$text; not moved[expr {[llength $best] ? [format " (nearest edge %.1f ps off)" [lindex $best 0]] : ""}]"
            continue
        }
        lassign $best miss net later buffered
        puts [format "%s; moved to %s%s, %.1f ps later" $text [$net getName] [expr {$buffered ? " through a buffer" : ""}] $later]
        lappend moves [list $gate $clock_input $net $buffered]
    }
    if {![llength $moves]} { return 0 }
    global_route -start_incremental
    set block [ord::get_db_block]
    set added {}
    foreach move $moves {
        lassign $move gate clock_input net buffered
        set old [$clock_input getNet]
        set changed [list $old $net]
        if {$buffered} {
            lassign [$gate getLocation] x y
            set buffer [insert_buffer -buffer_cell $::enable_buffer -load_pins [get_pins [$gate getName]/CLK] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name enable_delay -net_name enable_delay]
            set inst [$block findInst [get_full_name $buffer]]
            lappend added $inst
            lappend changed [$clock_input getNet]
            set clock_input [$inst findITerm A]
        }
        $clock_input disconnect
        $clock_input connect $net
        foreach changed_net $changed {
            set wire [$changed_net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    if {[llength $added]} {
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
    }
    global_route -end_incremental
    detailed_route {*}$route_args
    extract_for_timing $rules
    port_spread "after enable moves" $registers
    foreach move $moves {
        set gate [lindex $move 0]
        puts [format "enable moves: %s, enable slack %.1f ps at SS after" [$gate getName] [enable_slack $gate]]
    }
    return [llength $moves]
}

# Leaves of late and early port registers
#
# The gate moves above reach only registers behind a clock gate. On the routed top of the SRAM port
# copies' RTL, sign-off read five of the merge unit's result registers on plain leaves of the tree at
# up to 38.0 ps after the port registers' mean at SS (u_merge.res_data[8], against 37.0), where this
# session read them at up to 42.2 ps, behind leaf buffers of some 57 ps. Hanging those registers one
# level higher moved them 57 ps earlier and loaded the upper nets, which took other registers to
# 53.9 ps from the mean (a probe on that build). On the next build the same registers came out early
# instead: 23 of them more than 28 ps before the mean at FF, up to 44.1 ps, and 36.4 ps at SS.
#
# So the leaf buffer of every port register that stands more than LIMIT ps after the mean at SS or
# FF, with no gate above it, takes its SLVT twin, which has the same outline and pins, so that no
# wire moves: its registers come some 10 ps earlier. The leaf buffer of every such register that
# stands more than LIMIT ps before the mean gets a buffer of its own in front
# (leaf_delay_buffer, some 25 ps at SS and 15 at FF). Each change is made only where the paths it
# takes time from keep MARGIN ps of setup: the data inputs of a late leaf's registers, the outputs of
# an early one's. The changed nets are routed again, and hold is left to the repair after. Returns the number of leaf
# buffers changed.
set leaf_delay_buffer BUFx2_ASAP7_75t_R
set leaf_delay_at_ss 25.0
proc setup_slack_at {pin} {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} { return 1e9 }
    return $slack
}

proc output_pin {inst} {
    foreach name {QN Q} {
        if {[$inst findITerm $name] ne "NULL"} { return [get_pins [$inst getName]/$name] }
    }
    error "leaf ECO: [$inst getName] has no Q or QN"
}

proc balance_port_leaves {limit margin rules route_args} {
    extract_for_timing $rules
    set db [ord::get_db]
    set block [ord::get_db_block]
    set registers [port_registers]
    if {![llength $registers]} { error "leaf ECO: no port registers found" }
    set means [port_spread "before the leaf ECO" $registers]
    set late {}
    set early {}
    foreach inst $registers {
        if {[gate_above $inst] ne ""} continue
        set offsets [lmap scene {slow fast} { expr {[register_arrival $inst $scene] - [dict get $means $scene]} }]
        set driver [clock_driver [$inst findITerm CLK]]
        if {$driver eq ""} continue
        set buffer [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} continue
        set name [$buffer getName]
        if {[tcl::mathfunc::max {*}$offsets] > $limit} {
            # an earlier clock takes time from the data inputs
            if {[setup_slack_at [get_pins [$inst getName]/D]] - 10.0 >= $margin} { dict set late $name $buffer }
        } elseif {[tcl::mathfunc::min {*}$offsets] < -$limit} {
            # a later clock takes time from the outputs
            set slack [setup_slack_at [output_pin $inst]]
            if {![dict exists $early $name]} { dict set early $name [list $buffer $slack [lindex $offsets 0] [lindex $offsets 1]] }
            lassign [dict get $early $name] buffer worst ss ff
            dict set early $name [list $buffer [expr {min($worst, $slack)}] [expr {min($ss, [lindex $offsets 0])}] \
                [expr {min($ff, [lindex $offsets 1])}]]
        }
    }
    set changed 0
    dict for {name buffer} $late {
        set master [$buffer getMaster]
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base]} continue
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} continue
        puts "leaf ECO: $name, a late port register, now [$twin getName]"
        $buffer swapMaster $twin
        incr changed
    }
    set added {}
    dict for {name entry} $early {
        lassign $entry buffer slack ss ff
        set text [format "leaf ECO: %s, port registers %.1f ps at SS and %.1f at FF before the mean, outputs %.1f ps of setup" \
            $name [expr {-$ss}] [expr {-$ff}] $slack]
        if {$slack - $::leaf_delay_at_ss < $margin} {
            puts "$text; left as it is"
            continue
        }
        puts "$text; a buffer in front"
        lappend added $buffer
    }
    if {[llength $added]} {
        global_route -start_incremental
        set new {}
        set touched {}
        foreach buffer $added {
            set input [$buffer findITerm A]
            dict set touched [[$input getNet] getName] [$input getNet]
            lassign [$buffer getLocation] x y
            set delay [insert_buffer -buffer_cell $::leaf_delay_buffer -load_pins [get_pins [$buffer getName]/A] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name leaf_delay -net_name leaf_delay]
            set inst [$block findInst [get_full_name $delay]]
            dict set new $inst 1
            set input [$buffer findITerm A]
            dict set touched [[$input getNet] getName] [$input getNet]
            incr changed
        }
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
    }
    if {$changed} {
        extract_for_timing $rules
        port_spread "after the leaf ECO" $registers
    }
    return $changed
}
