# Taps and power grid of the top

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/2_pins.odb

set db [ord::get_db]
set block [ord::get_db_block]

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set halo 0.54
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

# short rows
# Rows in the SRAM pin channel and between SRAM pairs are too short for the tap placer, so each
# row without a tap gets one at either end.
set master [$db findMaster $tap_master]
set tap_width [$master getWidth]
set taps_in_row {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    lassign [$inst getLocation] x y
    dict lappend taps_in_row $y $x
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set covered 0
    if {[dict exists $taps_in_row $y]} {
        foreach x [dict get $taps_in_row $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1; break }
        }
    }
    if {$covered} continue
    foreach x [list [$box xMin] [expr {[$box xMax] - $tap_width}]] {
        set tap [odb::dbInst_create $block $master "TAP_short_[incr added]"]
        $tap setOrient [$row getOrient]
        $tap setLocation $x $y
        $tap setPlacementStatus LOCKED
    }
}
puts "taps: $added added in short rows"

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]

# standard-cell grid
# Rails on M1 and M2 rise by stacked vias to M5 and M6, which are dense enough to give every
# channel and the SRAM pin channel straps of both supplies. M7 carries the tiles' current too.
# Each strap pair is centred in its pitch.
proc strap {layer width pitch} {
    set spacing [expr {$pitch / 2.0 - $width}]
    add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -offset [expr {$spacing / 2.0}] -spacing $spacing
}
define_pdn_grid -name top -voltage_domains Core
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
strap M5 0.12 5.4
strap M6 0.288 5.4

# M7 in pairs over the tile middles
# The sign-off drop analysis feeds each tile's current into its M6 straps at the tile's middle. With
# M7 pairs every 10.8 um those points lay up to 5.8 um of M6 (0.288 um wide) from the nearest M7 strap
# of their net, and the routed top of the relay's RTL read 11.7 mV on VDD and 13.0 mV on VSS there,
# where the top's own cells read under 2 mV on average. The pitch is a tenth of the tile pitch, so
# that every tile column sees the same pattern, and one VDD and one VSS strap stand 0.2 um apart
# astride each tile's middle.
set middles [lsort -real -unique [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "baringo_tile"} continue
    ord::dbu_to_microns [[$inst getBBox] xCenter]
}]]
if {[llength $middles] < 2} { error "power: fewer than two tile columns found" }
set tile_pitch [expr {[lindex $middles 1] - [lindex $middles 0]}]
set m7_pitch [expr {$tile_pitch / 10.0}]
set m7_width 0.544
set m7_gap 0.2
set first_centre [expr {[lindex $middles 0] - ($m7_gap + $m7_width) / 2.0 - $core_x}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_gap -pitch $m7_pitch \
    -offset [expr {fmod($first_centre, $m7_pitch)}]
strap M8 1.6 8.0
strap M9 1.6 8.0
# The SRAM pin channel between the mirrored SRAM pairs holds their clock buffers, read registers and
# the word's OR, and the pitch above gives it one VSS strap, in its middle: the top's sign-off read
# 1.726% of drop on VSS there, at an SRAM clock buffer 4 um from that strap, against 1.6%. The
# channel gets a VSS strap 1.15 um inside each side as well; VDD already has two straps in it.
set west_edges {}
set east_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    if {[$inst getOrient] eq "MY"} { lappend west_edges [[$inst getBBox] xMax] } else { lappend east_edges [[$inst getBBox] xMin] }
}
if {![llength $west_edges] || ![llength $east_edges]} { error "power: no SRAM pin channel found" }
set channel_west [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}$west_edges]] + 1.15 - $core_x}]
set channel_east [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}$east_edges]] - 1.15 - 0.12 - $core_x}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -nets VSS -offset $channel_west -pitch [expr {$channel_east - $channel_west}] \
    -number_of_straps 2
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The kit's cut spacing on V6 and above is wider than the grid generator's default arrays.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs
# Their supply pins are M4 bars across the macro, which the M5 straps cross.
define_pdn_grid -macro -cells fakeram7_64x256 -name sram -voltage_domains Core
add_pdn_connect -grid sram -layers {M4 M5}

# tiles
# A tile brings its supplies out as M6 straps, which the M7 straps cross. The standard-cell grid
# keeps 0.3 um from the tiles: without that, M5 and M6 strap ends in the channels stopped 42 to 54 nm
# from a tile's corners, under the spacing rule (eight violations at the top's first route).
define_pdn_grid -macro -cells baringo_tile -name tile -voltage_domains Core -halo {0.3 0.3 0.3 0.3}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen -dont_add_pins

# Each tile middle needs an M7 strap of each net beside it.
foreach net_name {VDD VSS} {
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
            lappend centres [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
        }
    }
    foreach middle $middles {
        set nearest [tcl::mathfunc::min {*}[lmap x $centres { expr {abs($x - $middle)} }]]
        puts [format "power: %s M7 strap %.3f um from the tile middle at %.3f um" $net_name $nearest $middle]
        if {$nearest > 0.5} { error "power: the nearest $net_name M7 strap lies [format %.3f $nearest] um from the tile middle at $middle um" }
    }
}

# bumps
# Each rail has a 16 um pad every 50 um in both directions, the two arrays offset by half that.
# The sign-off drop analysis feeds each rail at points on its M9 straps under each pad.
set bump_pitch 50.0
set pad_size 16.0
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net_name [list [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire xMax]] \
                [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
        }
    }
}
set sources [open $::env(BUILD_DIR)/power_sources.txt w]
foreach {net_name first} [list VDD [expr {$bump_pitch / 2}] VSS $bump_pitch] {
    set points {}
    for {set cx $first} {$cx + $pad_size / 2 <= $die_width} {set cx [expr {$cx + $bump_pitch}]} {
        for {set cy $first} {$cy + $pad_size / 2 <= $die_height} {set cy [expr {$cy + $bump_pitch}]} {
            foreach strap [dict get $straps $net_name] {
                lassign $strap x0 x1 y0 y1
                if {$x0 < $cx - $pad_size / 2 || $x1 > $cx + $pad_size / 2} continue
                foreach dy {-6.0 0.0 6.0} {
                    set y [expr {$cy + $dy}]
                    if {$y > $y0 && $y < $y1} {
                        lappend points [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] $y]
                    }
                }
            }
        }
    }
    if {![llength $points]} { error "no $net_name strap lies under a bump" }
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

save_stage 3_power
