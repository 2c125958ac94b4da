# Column trunks and global placement of the top

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/4_scan_swap.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

layout_settings

set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }
proc is_tile {inst} { expr {[[$inst getMaster] getName] eq "baringo_tile"} }
proc sta_pin {iterm} { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# tile rows and channels
set tile_rows {}
foreach inst [$block getInsts] {
    if {![is_tile $inst]} continue
    dict set tile_rows [um [[$inst getBBox] yMin]] 1
    set tile_height [um [[$inst getMaster] getHeight]]
}
set tile_rows [lsort -real [dict keys $tile_rows]]
proc row_of {iterm} {
    global tile_rows
    lsearch -real $tile_rows [um [[[$iterm getInst] getBBox] yMin]]
}
proc pin_x {iterm} {
    lassign [$iterm getAvgXY] found x y
    um $x
}

# column trunks
# A column register drives the same pin on the three tiles of its column, one above the other, or
# one tile's own pin (link_ack). Its net climbs straight up on M7 over the tiles, and a buffer in
# each channel that it crosses drives the tiles above, standing under their pin, so that no buffer
# lands over a tile and no tree takes a way round them. A tile's outputs come down the same way,
# with a buffer in each channel below their pin. The trunk buffers go in before placement, fixed
# and kept by repair.
set trunk_cell BUFx4f_ASAP7_75t_L

# Each column's tiles take the compute reset from a register at the column's foot, and get a buffer
# of their own there, which the column's trunk then carries up like a bus bit.
set columns {}
foreach inst [$block getInsts] {
    if {[is_tile $inst]} { dict lappend columns [[$inst getBBox] xMin] [$inst findITerm rst_n] }
}
set reset_columns {}
dict for {x pins} $columns {
    lappend reset_columns [insert_buffer -buffer_cell $trunk_cell -load_pins [lmap iterm $pins { sta_pin $iterm }] \
        -buffer_name reset_column -net_name reset_column]
}
set_dont_touch $reset_columns

set trunks {}
foreach net [$block getNets] {
    set inputs {}
    set output NULL
    foreach iterm [$net getITerms] {
        if {![is_tile [$iterm getInst]]} continue
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(bus_|link_ack|rst_n)} $pin]} { lappend inputs $iterm }
        if {[regexp {^(link_|pair_credit|disp_credit)} $pin] && [$iterm isOutputSignal]} { set output $iterm }
    }
    if {[llength $inputs]} {
        set x [pin_x [lindex $inputs 0]]
        for {set row 1} {$row < [llength $tile_rows]} {incr row} {
            set above {}
            foreach iterm $inputs {
                if {[row_of $iterm] >= $row} { lappend above [sta_pin $iterm] }
            }
            if {![llength $above]} break
            set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins $above -buffer_name trunk -net_name trunk]
            lappend trunks [list [get_full_name $buffer] $row $x]
        }
    }
    if {$output ne "NULL" && [row_of $output] > 0} {
        set x [pin_x $output]
        set current $net
        for {set row [row_of $output]} {$row > 0} {incr row -1} {
            set loads {}
            foreach iterm [$current getITerms] {
                if {[$iterm isInputSignal]} { lappend loads [sta_pin $iterm] }
            }
            if {![llength $loads]} break
            set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins $loads -buffer_name trunk -net_name trunk]
            lappend trunks [list [get_full_name $buffer] $row $x]
            set current [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
        }
    }
}

# Each channel's trunk buffers take its rows in turn, west to east, each at the first free site at
# or after its pin, clear of the taps.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set used {}
foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
}
# First free x at or after x in the row at y, or "" if the row has no room there.
proc first_free {y x width} {
    global segments used
    foreach segment [dict get $segments $y] {
        lassign $segment x0 x1
        if {$x + $width > $x1} continue
        set x [expr {max($x, $x0)}]
        set spans [expr {[dict exists $used $y] ? [lsort -integer -index 0 [dict get $used $y]] : {}}]
        foreach span $spans {
            lassign $span s0 s1
            if {$x < $s1 && $x + $width > $s0} { set x $s1 }
        }
        if {$x + $width <= $x1} { return $x }
    }
    return ""
}
set core [$block getCoreArea]
foreach trunk [lsort -real -index 2 $trunks] {
    lassign $trunk name row x
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set floor [dbu [expr {[lindex $tile_rows [expr {$row - 1}]] + $tile_height}]]
    set ceiling [dbu [lindex $tile_rows $row]]
    set want [expr {[$core xMin] + (([dbu $x] - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set best {}
    dict for {y row_segments} $segments {
        if {$y < $floor || $y + $row_height > $ceiling} continue
        set place [first_free $y $want $width]
        if {$place eq ""} continue
        if {![llength $best] || $place < [lindex $best 0]} { set best [list $place $y [lindex $row_segments 0 2]] }
    }
    if {![llength $best]} { error "trunks: no room in channel $row for $name" }
    lassign $best place y orient
    $inst setOrient $orient
    $inst setLocation $place $y
    $inst setPlacementStatus FIRM
    dict lappend used $y [list $place [expr {$place + $width}]]
}
if {[llength $trunks]} { set_dont_touch [lmap trunk $trunks { lindex $trunk 0 }] }
puts "trunks: [llength $trunks] channel buffers"

# The trunks and the column reset buffers keep to M6 and M7, the top's layers over the tiles, in
# estimates, repair and routing.
set trunk_nets {}
foreach buffer [concat [lmap trunk $trunks { lindex $trunk 0 }] [lmap buffer $reset_columns { get_full_name $buffer }]] {
    foreach pin {A Y} {
        dict set trunk_nets [get_full_name [get_nets -of_objects [get_pins "$buffer/$pin"]]] 1
    }
}
keep_on_layers [get_nets [dict keys $trunk_nets]] M6-M7

# merge unit
# Left alone, the placer strings the merge unit's link entries and dividers along the band after
# the links of their columns, which stretches the dividers' loops and the entry select across the
# die. For global placement they are held to a 13 um strip at the foot of the band under the first
# two tile columns, next to the rest of the merge unit and the result pins. The placer keeps a
# region to its members alone, so the logic of their data cones (up to nets of 16 pins, so that no
# reset or enable tree is drawn in) joins them, about 1,700 um2 in all; legalization is left free.
set core [$block getCoreArea]
set tile_bottom [dbu [lindex $tile_rows 0]]
set columns_x [lsort -integer -unique [lmap inst [$block getInsts] { expr {[is_tile $inst] ? [[$inst getBBox] xMin] : [continue]} }]]
set merge [odb::dbRegion_create $block merge]
odb::dbBox_create $merge [lindex $columns_x 0] [$core yMin] [lindex $columns_x 2] [expr {[$core yMin] + [dbu 13.0]}]
proc is_sequential {inst} { regexp {^(SDF|DFF|ICG|TAP)} [[$inst getMaster] getName] }
set members {}
set queue {}
foreach inst [$block getInsts] {
    if {[regexp {^u_merge\.(u_divider_|beat_data|entry)} [$inst getName]]} {
        dict set members $inst 1
        lappend queue $inst
    }
}
while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        if {[is_sequential $inst] && [[$iterm getMTerm] getName] ne "D"} continue
        if {[llength [[$iterm getNet] getITerms]] > 16} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set cell [$driver getInst]
            if {[[$cell getMaster] isBlock] || [is_sequential $cell] || [dict exists $members $cell]} continue
            dict set members $cell 1
            lappend queue $cell
        }
    }
}
dict for {inst -} $members { $merge addInst $inst }
set members [dict size $members]
puts "merge region: $members cells"

# global placement
# The density is that of the band, the room and the SRAM pin channel, with a margin for repair buffers.
source $::env(FLOW_DIR)/channels.tcl
set channels [harden_channels]
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1 {*}[placement_options]
soften_channels $channels
foreach inst [$merge getRegionInsts] { $merge removeInst $inst }
odb::dbRegion_destroy $merge

# column feet
# The tiles of rows 1 and 2 pull their column's cells up over the tiles, where only the trunks
# belong. A register that drives or takes a pin of a tile of the column goes right under that pin
# with the gates between them, so that each column foot lies in bit order under its tiles. The
# column's other cells go back to the band under the column at their own x.
set foot_y [expr {$tile_bottom - 3 * $row_height}]
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc is_repeater {inst} { regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$inst getMaster] getName] }
# A gate between a tile output and its register, such as a repeater or the reset's AND.
proc is_gate {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![regexp {^(SDF|DFF|ICG|TAP)} [$master getName]]}
}
proc is_column_register {inst} { expr {[regexp {^u_column_\d+\.} [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} }
set placed {}
proc put {inst x} {
    global foot_y placed
    if {[dict exists $placed $inst] || [$inst getPlacementStatus] ne "PLACED"} return
    $inst setLocation [expr {[dbu $x] - [[$inst getMaster] getWidth] / 2}] $foot_y
    dict set placed $inst 1
}
foreach tile [$block getInsts] {
    if {![is_tile $tile]} continue
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x y
        set x [um $x]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            if {![regexp {^(bus_|link_ack|rst_n)} $pin]} continue
            # back from the pin to the register through repeaters and trunk buffers
            set chain {}
            set driver [driver_of $net]
            while {$driver ne "NULL" && [is_repeater [$driver getInst]] && [llength $chain] < 12} {
                lappend chain [$driver getInst]
                set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
            }
            if {$driver ne "NULL" && [is_column_register [$driver getInst]]} { lappend chain [$driver getInst] }
            foreach inst $chain { put $inst $x }
        } elseif {[$iterm isOutputSignal] && [regexp {^(link_|pair_credit|disp_credit)} $pin]} {
            # forward from the pin to the registers it feeds
            set loads [$net getITerms]
            set steps 0
            while {[llength $loads] && [incr steps] < 8} {
                set next {}
                foreach load $loads {
                    if {[$load isOutputSignal]} continue
                    set inst [$load getInst]
                    if {[is_column_register $inst]} { put $inst $x }
                    if {[is_gate $inst] && ![dict exists $placed $inst]} {
                        put $inst $x
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next {*}[[$output getNet] getITerms] }
                        }
                    }
                }
                set loads $next
            }
        }
    }
}

set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^u_column_(\d+)\.} [$inst getName] -> column] || [dict exists $placed $inst]} continue
    set box [[$block findInst u_tile_$column] getBBox]
    set x1 [expr {[$box xMax] - [[$inst getMaster] getWidth]}]
    lassign [$inst getLocation] x y
    if {$y <= $foot_y && $x >= [$box xMin] && $x <= $x1} continue
    $inst setLocation [expr {min(max($x, [$box xMin]), $x1)}] [expr {min($y, $foot_y)}]
    incr moved
}
puts "column feet: [dict size $placed] cells under their tile pins, $moved more moved into the band"

# reset pipeline
# The pipeline register's last stage feeds the resets of the four column feet, whose tile reset
# registers then reach their tiles. It stands in the band between the second and third columns, so
# that it reaches the first and last column within about 230 um.
set middle [expr {([lindex $columns_x 1] + [lindex $columns_x 2]) / 2}]
set pipeline {}
foreach inst [$block getInsts] {
    if {[string match {core_rst_n$*} [$inst getName]]} { lappend pipeline $inst }
}
if {[llength $pipeline] != 1} { error "expected one register of core_rst_n, found [llength $pipeline]" }
[lindex $pipeline 0] setLocation $middle [expr {$foot_y - 8 * $row_height}]


save_stage 5_global_place
