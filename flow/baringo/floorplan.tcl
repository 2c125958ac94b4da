# Top floorplan: outline, tile grid and SRAM column

source $::env(FLOW_DIR)/libraries.tcl
read_physical_views
read_verilog $::env(NETLIST)
link_design baringo
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# targets
set top_utilization 0.62
set tile_columns 4
set max_channel 9.72
# The SRAM pin channel takes the channel limit: at 8.1 um the top's route with one word leaving the
# column still overflowed beside SRAMs 0 and 1 (1,690 nets across 1,914 tracks), and each micron
# adds about 230 tracks across its ends.
set sram_pin_channel 9.72
set halo 0.54
set core_margin 2.16
# Taps, port buffers and repair add about this much to the netlist's cells by detailed placement.
set area_growth 1.12

# Outline derivation
# Take the tile as w x h (w h = A, 13,860 um2, a core sized for 68% once routed), channels c = 9.72 um,
# the SRAM column S = 77.3 um wide (two 33.25 um SRAMs, their 0.54 um halos and the 9.72 um pin
# channel) and the south band B high. Then
#   core width = S + 4w + 3c        core height = B + 3h + 2c
#   top placement area = core - 12 A - channels - SRAMs with halos (10 x 34.33 x 47.88 = 16,437 um2)
# and the die is the core plus 2.16 um a side. The west column beside the tile grid is S (3h + 2c),
# about 31,500 um2 whatever the band, so the room below the SRAMs and the pin channel give the top
# about 15,000 um2 of placement area before the band adds B (S + 4w + 3c).
#
# The top's cells, about 10,400 um2 after the scan swap and 13,000 by detailed placement with taps,
# port buffers, trunks and repair, need 21,000 um2 at 62%, which leaves the band 6,000 um2, 11.4 um.
# The band's wires set a floor above that (band for the wires, below): 19.2 um, which takes the
# placement area to 24,700 um2 and the top to 53%. A first layout with the 9.2 um band that 62% gave
# on the first estimate of growth overflowed global routing on 22% of the die, up to 3,700% of a
# gcell's tracks, all in the band, so the wires set the band and the utilization follows.
#
# 1.2:1 then fixes the tile width:
#   S + 4w + 3c + 4.32 = 1.2 (B + 3 A / w + 2c + 4.32), w = 105.0 um, h = 132.0 um (0.79:1)
# and the die comes to 528.8 x 439.0 um. Each micron of band adds about 520 um2 of placement area
# (a point of the top's utilization) and widens the tile by 0.14 um. The plan's 0.73:1 tile gives a
# grid too tall for 1.2:1 at any band, so that outline needs a strip beside the tiles, and its
# utilization falls to about 29%.
#
# The band holds the column feet, the tile bus and the merge unit's link entries and dividers; the
# room below the SRAMs holds the rest: AHB slave, request queue, fill writer, setup, dispatcher and
# the merge unit's queue. The SRAMs stand at the north end of the west column, SRAMs 0 to 2 at their
# south end just above the setup unit, so that the room lies next to the port pins and the band.
# The result pins follow the request pins on the south edge, next to the merge unit.

# snapping grids
# Macros sit on whole sites and rows. SRAM pins lie on M4 tracks only when the macro's
# y is a multiple of 2.16 um, and tile pins on M5 tracks when its x is a multiple of 0.432 um.
set sram_y_grid 2.16
set tile_x_grid 0.432
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }

# macros by master
proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return $found
}
proc dictionary_order {insts} {
    set names [lsort -dictionary [lmap inst $insts { $inst getName }]]
    lmap name $names { [ord::get_db_block] findInst $name }
}

set tiles [dictionary_order [instances_of $block baringo_tile]]
set srams [dictionary_order [instances_of $block fakeram7_64x256]]
if {[llength $tiles] < 6 || [llength $tiles] > 12} { error "expected 6 to 12 tiles, found [llength $tiles]" }
if {[llength $srams] != 10} { error "expected 10 SRAMs, found [llength $srams]" }

set tile_master [[lindex $tiles 0] getMaster]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set tile_rows [expr {int(ceil([llength $tiles] / double($tile_columns)))}]

# top cell area after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
        set scan [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        if {$scan ne "NULL"} { set master $scan }
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set needed_area [expr {$cell_area * $area_growth / $top_utilization}]

# tile grid pitches
# A pitch is rounded down, so that no channel grows past its limit.
set column_pitch [snap_down [expr {$tile_width + $max_channel}] $tile_x_grid]
set row_pitch [snap_down [expr {$tile_height + $max_channel}] $row_height]
set tiles_width [expr {($tile_columns - 1) * $column_pitch + $tile_width}]
set tiles_height [expr {($tile_rows - 1) * $row_pitch + $tile_height}]

# SRAM column
# Each row holds a mirrored pair whose pin edges face the common pin channel. The pairs are packed
# at the north end of the core, a few cell rows apart.
set sram_rows 5
set core_llx $core_margin
set core_lly $core_margin
set west_sram_x [snap_up [expr {$core_llx + $halo}] $site_width]
set east_sram_x [snap_up [expr {$west_sram_x + $sram_width + $sram_pin_channel}] $site_width]
set column_east [expr {$east_sram_x + $sram_width + $halo}]
set sram_pitch [snap_up [expr {$sram_height + 2 * $halo}] $sram_y_grid]
set tiles_x [snap_up $column_east $tile_x_grid]

# Macro boxes {name x y orientation} and channel boxes for a band of the given height.
proc layout {band_height} {
    global tiles srams tile_columns tile_width tile_height column_pitch row_pitch tiles_x
    global core_lly west_sram_x east_sram_x sram_width sram_height sram_pitch halo sram_y_grid
    global tiles_height sram_rows
    set tiles_y [expr {$core_lly + $band_height}]
    set macros {}
    set channels {}
    set index 0
    foreach tile $tiles {
        set x [expr {$tiles_x + ($index % $tile_columns) * $column_pitch}]
        set y [expr {$tiles_y + ($index / $tile_columns) * $row_pitch}]
        lappend macros [list [$tile getName] $x $y R0 $tile_width $tile_height]
        if {$index % $tile_columns} {
            lappend channels [list [expr {$x - $column_pitch + $tile_width}] $y $x [expr {$y + $tile_height}]]
        }
        if {$index >= $tile_columns} {
            lappend channels [list $x [expr {$y - $row_pitch + $tile_height}] [expr {$x + $tile_width}] $y]
            if {$index % $tile_columns} {
                lappend channels [list [expr {$x - $column_pitch + $tile_width}] [expr {$y - $row_pitch + $tile_height}] $x $y]
            }
        }
        incr index
    }
    set top_row_y [snap_down [expr {$tiles_y + $tiles_height - $halo - $sram_height}] $sram_y_grid]
    set index 0
    foreach sram $srams {
        set y [expr {$top_row_y - ($sram_rows - 1 - $index / 2) * $sram_pitch}]
        if {$index % 2 == 0} {
            lappend macros [list [$sram getName] $west_sram_x $y MY $sram_width $sram_height]
        } else {
            lappend macros [list [$sram getName] $east_sram_x $y R0 $sram_width $sram_height]
        }
        incr index
    }
    list $macros $channels
}

# Row area left for cells: rows are cut around each macro and its halo, and the channels are blocked.
proc placement_area {band_height core_ury} {
    global core_llx core_lly core_urx row_height halo
    lassign [layout $band_height] macros channels
    set blocked {}
    foreach macro $macros {
        lassign $macro name x y orientation width height
        lappend blocked [list [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x + $width + $halo}] [expr {$y + $height + $halo}]]
    }
    set area 0.0
    for {set y $core_lly} {$y + $row_height <= $core_ury + 1e-6} {set y [expr {$y + $row_height}]} {
        set cuts {}
        foreach box [concat $blocked $channels] {
            lassign $box x0 y0 x1 y1
            if {$y0 < $y + $row_height - 1e-6 && $y1 > $y + 1e-6} { lappend cuts [list [expr {max($x0, $core_llx)}] [expr {min($x1, $core_urx)}]] }
        }
        set free [expr {$core_urx - $core_llx}]
        set reach $core_llx
        foreach cut [lsort -real -index 0 $cuts] {
            lassign $cut x0 x1
            if {$x1 <= $reach} continue
            set free [expr {$free - ($x1 - max($x0, $reach))}]
            set reach $x1
        }
        set area [expr {$area + $free * $row_height}]
    }
    return $area
}

# band for the wires
# The band carries the tile bus from the dispatcher to every column foot and the result links from
# the column feet back to the merge unit, so a cut through it is crossed by the bus and the links
# of up to three columns. A micron of band gives these 27 tracks (M4 and M6 at 75%, the straps and
# the cells' own wires taking the rest, and M2 and M3 staying with the cells), and the two channels
# between tile rows lend about half of their M4 and M6 tracks, 355 in all, as the tiles' own pins
# need the rest.
set bus_pins 0
set link_pins 0
foreach mterm [$tile_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    if {[string match bus_* $name]} { incr bus_pins }
    if {[regexp {^(link_|pair_credit|disp_credit)} $name]} { incr link_pins }
}
# The first estimate, 27.4 tracks a micron, gave an 18.9 um band whose route overflowed by two
# tracks a gcell on 24 gcell edges at the east end of the merge unit, where the merge's own wires
# share the band; the detailed router left 388 violations at the same place in an earlier trial.
# At 24 tracks a micron (21.6 um) the global route of the placement with the tiles' reset from
# the column feet still ended with 279 tracks over on 203 gcell edges in the band, its tightest spot
# at the mouth of the channel between the second and third columns (132%); at 21 (24.84 um) it
# ended with none.
set band_tracks_per_um 21.0
set channel_tracks 355.0
set crossing_wires [expr {$bus_pins + ($tile_columns - 1) * $tile_rows * $link_pins}]
set wired_band [snap_up [expr {($crossing_wires - $channel_tracks) / $band_tracks_per_um}] $row_height]

# south band
# The band grows a row at a time from the height that its wires need until the top's cells fill its
# placement area to the target.
set core_urx [expr {$core_llx + [snap_up [expr {$tiles_x + $tiles_width - $core_llx}] $site_width]}]
set band_height $wired_band
while 1 {
    set tiles_y [expr {$core_lly + $band_height}]
    set core_ury [expr {$core_lly + [snap_up [expr {$tiles_y + $tiles_height - $core_lly}] $row_height]}]
    set placement [placement_area $band_height $core_ury]
    if {$placement >= $needed_area} break
    set band_height [expr {$band_height + $row_height}]
}

# outline
set die_urx [expr {$core_urx + $core_margin}]
set die_ury [expr {$core_ury + $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl

# macros
# Tile t sits in column t % 4 and row t / 4, counted from the south-west, because column c's
# register stage serves tiles c, c + 4 and c + 8. SRAM 2k is the west one of row k and SRAM 2k + 1
# the east one, so SRAMs 0 to 2 sit at the south end beside the setup unit.
lassign [layout $band_height] macros channels
foreach macro $macros {
    lassign $macro name x y orientation
    place_macro -macro_name $name -orientation $orientation -location [list $x $y] -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# channels between tiles
# Soft blockages keep logic out of the channels and still let repair put buffers there.
foreach channel $channels {
    set blockage [odb::dbBlockage_create $block {*}[lmap value $channel { ord::microns_to_dbu $value }]]
    $blockage setSoft
}

# record
set record [open $::env(BUILD_DIR)/floorplan.txt w]
foreach {key value} [list \
        die [format "0 0 %.3f %.3f" $die_urx $die_ury] core [format "%.3f %.3f %.3f %.3f" $core_llx $core_lly $core_urx $core_ury] \
        tiles [llength $tiles] tile_columns $tile_columns tile_rows $tile_rows \
        tile_size [list $tile_width $tile_height] column_pitch $column_pitch row_pitch $row_pitch \
        sram_pin_channel $sram_pin_channel halo $halo band_height $band_height \
        crossing_wires $crossing_wires wired_band $wired_band \
        cell_area [format %.1f $cell_area] needed_area [format %.1f $needed_area] \
        placement_area [format %.1f $placement]] {
    puts $record "$key $value"
}
close $record
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), band %.2f um, top cells %.0f um2 over %.0f um2" \
    $die_urx $die_ury [expr {$die_urx / $die_ury}] $band_height $cell_area $placement]

save_stage 1_floorplan
