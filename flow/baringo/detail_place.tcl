# Port buffers, electrical repair and detailed placement of the top

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/6_scan_stitch.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
estimate_parasitics -placement

# port buffers
# The port buffer pass skips inputs under case analysis, so scan_en and test_mode get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
    insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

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
# then the channel buffers alone with the rest held.
source $::env(FLOW_DIR)/channels.tcl
proc in_channel {inst channels} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}
set channels [harden_channels]
set inside {}
set outside {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[in_channel $inst $channels] && [regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend inside $inst
    } else {
        lappend outside $inst
    }
}
puts "channels: [llength $inside] buffers inside"
foreach inst $inside { $inst setPlacementStatus LOCKED }
detailed_placement
optimize_mirroring
detailed_placement

soften_channels $channels
foreach inst $inside { $inst setPlacementStatus PLACED }
foreach inst $outside { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $outside { $inst setPlacementStatus PLACED }
check_placement -verbose

save_stage 7_detail_place
