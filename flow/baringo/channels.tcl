# Channel blockages between the tiles

# The floorplan leaves the channels under soft blockages, which admit the buffers of repair.
# Global placement and legalization do not honour those, so they turn hard while these run.
proc harden_channels {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBlockage_destroy $blockage
    }
    foreach box $boxes {
        odb::dbBlockage_create $block {*}$box
    }
    return $boxes
}

proc soften_channels {boxes} {
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $boxes} { odb::dbBlockage_destroy $blockage }
    }
    foreach box $boxes {
        [odb::dbBlockage_create $block {*}$box] setSoft
    }
}
