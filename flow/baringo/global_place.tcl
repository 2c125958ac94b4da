# Global placement of the top

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/4_scan_swap.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# The density is that of the band, the strip and the SRAM pin channel, with a margin for repair buffers.
source $::env(FLOW_DIR)/channels.tcl
set channels [harden_channels]
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1
soften_channels $channels

# column feet
# The tiles of rows 1 and 2 pull their column's registers up over the tiles, where only the trunk
# belongs. Every cell of a column unit goes back to the band under its column, at its own x within
# the column, and legalization settles it there.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tile_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "baringo_tile" ? [[$inst getBBox] yMin] : 1e12}
}]]
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^u_column_(\d+)\.} [$inst getName] -> column]} continue
    set tile [$block findInst u_tile_$column]
    set x0 [[$tile getBBox] xMin]
    set x1 [expr {[[$tile getBBox] xMax] - [[$inst getMaster] getWidth]}]
    lassign [$inst getLocation] x y
    set foot_y [expr {$tile_bottom - 2 * $row_height}]
    if {$y <= $foot_y && $x >= $x0 && $x <= $x1} continue
    $inst setLocation [expr {min(max($x, $x0), $x1)}] [expr {min($y, $foot_y)}]
    incr moved
}
puts "column feet: $moved cells moved"

save_stage 5_global_place
