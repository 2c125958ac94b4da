# Views of the routed stages: slow and fast in one session, or the one corner that CORNER names

# The libraries file reads the slow views. Each read is repeated here for the corners of the session,
# the kit's views by corner and the tile's by view name. The SRAM has a typical view only, which
# every corner reads.
set view_names {SS slow TT typical FF fast}
set session_corners [expr {[info exists ::env(CORNER)] ? [list $::env(CORNER)] : {SS FF}}]
if {[llength $session_corners] > 1} {
    define_corners {*}[lmap corner $session_corners { dict get $view_names $corner }]
}
proc view_path {file corner} {
    string map [list _SS_ _${corner}_ _slow.lib _[dict get $::view_names $corner].lib] $file
}
rename read_liberty read_liberty_as_given
proc read_liberty {file} {
    foreach corner $::session_corners {
        if {[llength $::session_corners] > 1} {
            read_liberty_as_given -corner [dict get $::view_names $corner] [view_path $file $corner]
        } else {
            read_liberty_as_given [view_path $file $corner]
        }
    }
}
source $::env(FLOW_DIR)/libraries.tcl
rename read_liberty {}
rename read_liberty_as_given read_liberty

# wire values
# M8 and M9 carry only the supply straps, and the platform gives them no resistance, which stops
# any analysis that walks the grid. They get the values of the kit's extraction rules.
proc wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    # The platform prices clock wires at 51 ohm/um, while the tree's trunks run on M5 to M7 at 12 to 19.
    set_wire_rc -clock -layer M5
}

# routed tile
# The placed top was laid out with the placed tile's abstract. The routed tile's abstract is read as a
# library of its own, and every tile takes its master once outline and pins are found equal, so that
# the tree, the routes and the written layout all rest on the routed tile.
proc take_routed_tile {lef} {
    set db [ord::get_db]
    # The copy stays out of the DEF's folder, whose LEF files the GDS merge reads too.
    file mkdir $::env(BUILD_DIR)/routed_tile
    set copy $::env(BUILD_DIR)/routed_tile/routed_tile.lef
    file copy -force $lef $copy
    read_lef $copy
    set routed [[$db findLib routed_tile] findMaster baringo_tile]
    set tiles [instances_of baringo_tile]
    set placed [[lindex $tiles 0] getMaster]
    if {$placed eq $routed} return
    foreach get {getWidth getHeight} {
        if {[$placed $get] != [$routed $get]} { error "routed tile: outline differs from the placed tile's ($get)" }
    }
    if {[llength [$placed getMTerms]] != [llength [$routed getMTerms]]} { error "routed tile: pin count differs" }
    foreach mterm [$placed getMTerms] {
        set other [$routed findMTerm [$mterm getName]]
        if {$other eq "NULL"} { error "routed tile: no pin [$mterm getName]" }
        if {[pin_shapes $mterm] ne [pin_shapes $other]} { error "routed tile: pin [$mterm getName] has moved" }
    }
    foreach tile $tiles { $tile swapMaster $routed }
    puts "routed tile: [llength $tiles] tiles on the routed abstract"
}

proc pin_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lsort $shapes
}

# Cells within a tile's outline go to its nearest side, so that legalization keeps them close.
proc pull_off_tiles {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "baringo_tile"} { lappend tiles [$inst getBBox] }
    }
    set pulled 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach tile $tiles {
            if {$x <= [$tile xMin] || $x >= [$tile xMax] || $y <= [$tile yMin] || $y >= [$tile yMax]} continue
            set width [$box getDX]
            set height [$box getDY]
            set best {}
            foreach {nx ny} [list [expr {[$tile xMin] - $width}] [$box yMin] [$tile xMax] [$box yMin] \
                    [$box xMin] [expr {[$tile yMin] - $height}] [$box xMin] [$tile yMax]] {
                if {$nx < [$core xMin] || $nx + $width > [$core xMax] || $ny < [$core yMin] || $ny + $height > [$core yMax]} continue
                set distance [expr {abs($nx - [$box xMin]) + abs($ny - [$box yMin])}]
                if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $nx $ny] }
            }
            $inst setLocation [lindex $best 1] [lindex $best 2]
            incr pulled
            break
        }
    }
    puts "legalization: $pulled cells pulled off the tiles"
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return $found
}

# Share of SLVT cells, taps and fill left out.
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    expr {100.0 * $slvt / $cells}
}

# Worst setup and hold slack of each corner, in one line for the log.
proc corner_summary {label} {
    set line $label
    foreach corner {slow fast} {
        append line [format " %s setup %.1f hold %.1f" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    append line [format " tns %.1f slvt %.1f%% cells %d" [total_negative_slack -max] [slvt_share] \
        [llength [[ord::get_db_block] getInsts]]]
    puts $line
}

# Legalization does not honour the channels' soft blockages, so after the tree and its repair it left
# logic there (40 cells on the routed top of 05bf05b's flow). As at placement, the cells outside the
# channels are legalized first with the channels hard and the buffers in them held, then those
# buffers alone with the rest held.
proc legalize_clear_of_channels {} {
    source $::env(FLOW_DIR)/channels.tcl
    set block [ord::get_db_block]
    set channels [harden_channels]
    set inside {}
    set outside {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set in_channel 0
        foreach channel $channels {
            lassign $channel x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set in_channel 1; break }
        }
        if {$in_channel && [regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            lappend inside $inst
        } else {
            lappend outside $inst
        }
    }
    foreach inst $inside { $inst setPlacementStatus LOCKED }
    detailed_placement
    soften_channels $channels
    foreach inst $inside { $inst setPlacementStatus PLACED }
    foreach inst $outside { $inst setPlacementStatus LOCKED }
    detailed_placement
    foreach inst $outside { $inst setPlacementStatus PLACED }
    puts "legalization: [llength $inside] buffers held in the channels"
}
