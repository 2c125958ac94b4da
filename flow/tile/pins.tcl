# Tile pins on the south edge, in bus and link bit order

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/2_power.odb

set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }

# order
# West to east: the test and control inputs, the tile bus with bus_data in rising bit order, the
# clock, then the result link with link_data in rising bit order, and the scan outputs. Both buses
# thus run straight from the column registers into the slices above them.
proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}
set order [concat [bits scan_in 4] scan_en rst_n [bits tile_id 4] \
    bus_valid [bits bus_tile 4] [bits bus_kind 2] [bits bus_data 253] \
    clk link_ack pair_credit disp_credit link_valid [bits link_data 64] [bits scan_out 4]]

set ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
}
foreach port $ports {
    if {$port ni $order} { error "pin order: port $port is not listed" }
}
foreach port $order {
    if {$port ni $ports} { error "pin order: $port is no port" }
}

# free M5 tracks
# Pins take M5 tracks over the core's width that no M5 supply strap covers, so that each pin
# can rise straight into the tile.
set track_offset 0.012
set track_pitch 0.048
set core [$block getCoreArea]
set low [expr {[um [$core xMin]] + 0.5}]
set high [expr {[um [$core xMax]] - 0.5}]
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
            lappend straps [list [expr {[um [$wire xMin]] - 0.048}] [expr {[um [$wire xMax]] + 0.048}]]
        }
    }
}
set tracks {}
for {set x [expr {$track_offset + ceil(($low - $track_offset) / $track_pitch) * $track_pitch}]} {$x <= $high} \
        {set x [expr {$x + $track_pitch}]} {
    set covered 0
    foreach strap $straps {
        lassign $strap x0 x1
        if {$x > $x0 && $x < $x1} { set covered 1; break }
    }
    if {!$covered} { lappend tracks $x }
}

# Pins spread evenly over the free tracks, keeping their order.
set count [llength $order]
set free [llength $tracks]
if {$free < 3 * $count} { error "pins: $free free M5 tracks for $count pins, fewer than three tracks a pin" }
set index 0
foreach port $order {
    set track [expr {int(round($index * ($free - 1) / double($count - 1)))}]
    place_pin -pin_name $port -layer M5 -location [list [lindex $tracks $track] 0] \
        -pin_size {0.024 0.288} -force_to_die_boundary
    incr index
}
puts "pins: $count on the south edge over [format %.1f [expr {[lindex $tracks end] - [lindex $tracks 0]}]] um"

save_stage 3_pins
