# Port buffers, electrical repair and detailed placement of the top

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/6_scan_stitch.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

layout_settings
estimate_parasitics -placement

set block [ord::get_db_block]

# port buffers
# The port buffer pass skips inputs under case analysis, so scan_en and test_mode get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach port {scan_en test_mode} {
    insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# tile chain outputs
# The functional constraints hold the tile chain outputs low at the tile pins, so the port buffer pass
# skips scan_out[0] to scan_out[47] too, and repair leaves a net alone that reaches a port: on the
# routed top of 2f10f36's flow the wires from the tiles to these ports ran unbuffered, with slews of up
# to 0.99 ns and loads over the tile pins' limit in shift mode. Each gets a buffer of its own, whose
# input net to the tile the clock tree stage's repair buffers with the case analysis lifted. A port
# beside the SRAMs (the chains of the third tile row, whose channel meets the west edge at the SRAM
# column) has its buffer at the column's east side instead, at the channel's mouth, so that the one
# wire over the SRAMs, about 80 um, is driven from there and repair puts nothing in the SRAM pin
# channel (a buffer at each port put the repair's buffers there, and the detailed route stood at 500
# violations, 4a37dfd).
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { lappend sram_boxes [$inst getBBox] }
}
# The rows between two SRAMs (2.9 um) hold no room for a buffer either.
set sram_gap [ord::microns_to_dbu 3.0]
set sram_east [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $sram_boxes { $box xMax }]]]
set beside_srams 0
for {set chain 0} {$chain < 48} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "tile chain outputs: no port scan_out\[$chain\]" }
    set port_y [[$port getBBox] yCenter]
    set x [expr {$core_x + 1.0}]
    set cell BUFx4_ASAP7_75t_R
    foreach box $sram_boxes {
        if {$port_y >= [$box yMin] - $sram_gap && $port_y <= [$box yMax] + $sram_gap} {
            set x [expr {$sram_east + 1.5}]
            set cell BUFx6f_ASAP7_75t_R
            incr beside_srams
            break
        }
    }
    insert_buffer -net [[$port getNet] getName] -buffer_cell $cell \
        -location [list $x [ord::dbu_to_microns $port_y]] \
        -buffer_name tile_scan_out_buffer -net_name tile_scan_out_buffered
}
puts "tile chain outputs: 48 port buffers, $beside_srams of them east of the SRAM column"

# tile chain inputs beside the SRAMs
# Their port buffers would stand in the SRAMs, and the gaps between the SRAM rows are blocked, so
# they go to the same place as the outputs' buffers, east of the column at the channel's mouth.
set moved 0
for {set chain 0} {$chain < 48} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "tile chain inputs: no port scan_in\[$chain\]" }
    set port_y [[$port getBBox] yCenter]
    set beside 0
    foreach box $sram_boxes {
        if {$port_y >= [$box yMin] - $sram_gap && $port_y <= [$box yMax] + $sram_gap} { set beside 1 }
    }
    if {!$beside} continue
    set loads [[$port getNet] getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "tile chain inputs: scan_in\[$chain\] has no port buffer of its own"
    }
    set buffer [[lindex $loads 0] getInst]
    $buffer setLocation [ord::microns_to_dbu [expr {$sram_east + 1.5}]] $port_y
    incr moved
}
puts "tile chain inputs: $moved port buffers moved east of the SRAM column"

# tile scan wires
# A tile chain runs from its port on the west edge along the band or a channel to its tile, up to
# 500 um away, within 40% of the clock in functional mode, so its wires keep to M6 and M7.
set scan_nets {}
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "baringo_tile"} continue
    foreach iterm [$tile getITerms] {
        if {![regexp {^scan_(in|out)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set queue [list [$iterm getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {[dict exists $scan_nets $net]} continue
            dict set scan_nets $net 1
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
                foreach pin [$inst getITerms] {
                    if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} { lappend queue [$pin getNet] }
                }
            }
        }
    }
}
keep_on_layers [lmap net [dict keys $scan_nets] { get_nets [$net getName] }] M6-M7
puts "scan wires: [dict size $scan_nets] nets on M6 and M7"

# band wires
# The tile bus runs from the dispatcher along the band through its relay to the four column feet, and the links run
# back from them to the merge unit, up to 450 um, so these keep to M4 and above. The nets that
# reach a tile belong to the trunks, which keep to M6 and M7, and wide nets such as the resets and
# clock gate enables are left to the router.
proc touches_tile {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "baringo_tile"} { return 1 }
    }
    return 0
}
set band_nets {}
foreach inst [$block getInsts] {
    if {![regexp {^(u_column_\d+|u_relay)\.} [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    foreach pin {D QN} {
        set queue [list [[$inst findITerm $pin] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {$net eq "NULL" || [dict exists $band_nets $net] || [touches_tile $net] || [llength [$net getITerms]] > 8} continue
            dict set band_nets $net 1
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} continue
                foreach next [$cell getITerms] {
                    if {[$next getNet] ne "NULL" && [[$next getNet] getSigType] eq "SIGNAL"} { lappend queue [$next getNet] }
                }
            }
        }
    }
}
keep_on_layers [lmap net [dict keys $band_nets] { get_nets [$net getName] }] M4-M7
puts "band wires: [dict size $band_nets] nets on M4 to M7"

# slew, capacitance and fanout
# scan_en reaches every scan register and clock gate, so this builds its buffer tree.
repair_design

# setup before the tree
# Column registers drive tile pins up to two tile rows north of the band, so those wires get their
# buffers here rather than after the tree.
repair_timing -setup

# legalization in two passes
# Legalization does not honour soft blockages, so the channels would fill with logic. The cells
# outside the channels are legalized first with the channels hard and the channel buffers held,
# then the channel buffers alone with the rest held. Repair lays buffers along each net's tree, some
# of them over the tiles, where legalization would push them to the nearest free row, often
# hundreds of microns away, so each such buffer first moves to the nearest side of its tile, into
# the channel or the band beside it.
source $::env(FLOW_DIR)/channels.tcl
set core [$block getCoreArea]
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "baringo_tile"} continue
    set box [$inst getBBox]
    lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc is_buffer {inst} { regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[$inst getMaster] getName] }
proc in_boxes {inst boxes} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach other $boxes {
        lassign $other x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $other }
    }
    return ""
}
proc legalize {} {
    global block core tile_boxes
    set pulled 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![is_buffer $inst]} continue
        set tile [in_boxes $inst $tile_boxes]
        if {$tile eq ""} continue
        lassign $tile x0 y0 x1 y1
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set x [$box xMin]
        set y [$box yMin]
        set best {}
        foreach {nx ny} [list [expr {$x0 - $width}] $y $x1 $y $x [expr {$y0 - $height}] $x $y1] {
            if {$nx < [$core xMin] || $nx + $width > [$core xMax] || $ny < [$core yMin] || $ny + $height > [$core yMax]} continue
            set distance [expr {abs($nx - $x) + abs($ny - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $nx $ny] }
        }
        lassign $best distance nx ny
        $inst setLocation $nx $ny
        incr pulled
    }

    set before {}
    foreach inst [$block getInsts] { dict set before $inst [$inst getLocation] }
    set channels [harden_channels]
    set inside {}
    set outside {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[in_boxes $inst [lmap box $channels { lmap value $box { expr {$value - 1} } }]] ne "" && [is_buffer $inst]} {
            lappend inside $inst
        } else {
            lappend outside $inst
        }
    }
    foreach inst $inside { $inst setPlacementStatus LOCKED }
    detailed_placement
    optimize_mirroring
    detailed_placement
    soften_channels $channels
    foreach inst $inside { $inst setPlacementStatus PLACED }
    foreach inst $outside { $inst setPlacementStatus LOCKED }
    detailed_placement
    foreach inst $outside { $inst setPlacementStatus PLACED }

    # cells that legalization took far
    set far 0
    foreach inst [$block getInsts] {
        if {![dict exists $before $inst]} continue
        lassign [dict get $before $inst] x0 y0
        lassign [$inst getLocation] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) > [ord::microns_to_dbu 20.0]} { incr far }
    }
    puts "legalization: $pulled buffers pulled off the tiles, [llength $inside] buffers in the channels, $far cells moved over 20 um"
}
legalize

# repair after legalization
# Legalization moves cells that repair had sized for their first places, so a second round of
# repair and legalization mends what it cost.
estimate_parasitics -placement
repair_design
repair_timing -setup
legalize
check_placement -verbose

save_stage 7_detail_place
