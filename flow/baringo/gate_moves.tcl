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
