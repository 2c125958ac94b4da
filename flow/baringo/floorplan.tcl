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
set outline_ratio 1.2
set tile_columns 4
set max_channel 9.72
set sram_pin_channel 8.1
set halo 0.54
set core_margin 2.16
# Taps, port buffers and repair add about this much to the netlist's cells by detailed placement.
set area_growth 1.12
# The band holds the port logic, the setup unit, the dispatcher, the column feet and the merge unit,
# most of the top, however much room the SRAM column and the strip leave beside the tiles.
set band_share 0.6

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
# Each row holds a mirrored pair whose pin edges face the common pin channel.
set sram_rows 5
set core_llx $core_margin
set core_lly $core_margin
set west_sram_x [snap_up [expr {$core_llx + $halo}] $site_width]
set east_sram_x [snap_up [expr {$west_sram_x + $sram_width + $sram_pin_channel}] $site_width]
set column_east [expr {$east_sram_x + $sram_width + $halo}]
# The rows spread over the tiles' height, but no further apart than a few cell rows between pairs,
# so that SRAMs 0 to 2 stay near the band with larger tiles too.
set sram_span [expr {$tiles_height - $sram_height - 2 * $halo}]
set sram_pitch [snap_down [expr {min($sram_span / ($sram_rows - 1), $sram_height + 2 * $halo + 6.48)}] $sram_y_grid]

# Macro boxes {name x y orientation} and channel boxes for a band of the given height.
proc layout {band_height} {
    global tiles srams tile_columns tile_width tile_height column_pitch row_pitch tiles_x
    global core_lly west_sram_x east_sram_x sram_width sram_height sram_pitch halo sram_y_grid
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
    set index 0
    foreach sram $srams {
        set y [snap_up [expr {$tiles_y + $halo + ($index / 2) * $sram_pitch}] $sram_y_grid]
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

# south logic band and west strip
# The band grows until the top's cells fill its placement area to the target. A strip of logic
# between the SRAM column and the tiles widens the outline to the target ratio as the band grows.
set band_height $row_height
while 1 {
    set tiles_y [expr {$core_lly + $band_height}]
    set core_ury [expr {$core_lly + [snap_up [expr {$tiles_y + $tiles_height - $core_lly}] $row_height]}]
    set narrow_width [expr {$column_east + $tiles_width + $core_margin}]
    set strip [snap_down [expr {max(0.0, $outline_ratio * ($core_ury + $core_margin) - $narrow_width)}] $tile_x_grid]
    set tiles_x [snap_up [expr {$column_east + $strip}] $tile_x_grid]
    set core_urx [expr {$core_llx + [snap_up [expr {$tiles_x + $tiles_width - $core_llx}] $site_width]}]
    set placement [placement_area $band_height $core_ury]
    set band_area [expr {$band_height * ($core_urx - $core_llx)}]
    if {$placement >= $needed_area && $band_area >= $band_share * $needed_area} break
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
        sram_pin_channel $sram_pin_channel halo $halo band_height $band_height west_strip $strip \
        cell_area [format %.1f $cell_area] needed_area [format %.1f $needed_area] \
        placement_area [format %.1f $placement]] {
    puts $record "$key $value"
}
close $record
puts "floorplan: die [format %.3f $die_urx] x [format %.3f $die_ury] um, band [format %.2f $band_height] um, top cells [format %.0f $cell_area] um2"

save_stage 1_floorplan
