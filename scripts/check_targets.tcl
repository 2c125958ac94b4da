# Floorplan and scan targets that sign-off does not measure, for one level at a time

set level $::env(CHECK_LEVEL)
set failures 0

# A FAIL line carries its figure after the item (a count, a share in % or a ratio), then the
# target where the figure can miss on either side of it.
proc fail {item figure text} {
    global level failures
    puts "FAIL $level $item $figure: $text"
    incr failures
}
proc pass {item text} {
    global level
    puts "pass $level $item: $text"
}
proc need_file {path} {
    if {![file exists $path]} {
        fail inputs 1 "$path is missing"
        finish
    }
}
proc finish {} {
    global failures level
    puts "$level: $failures targets missed"
    exit [expr {$failures ? 1 : 0}]
}

# targets
# The SRAM pin channel is a channel like those between the tiles and keeps to their 10 um limit; an
# SRAM pair closer than 7 um leaves no room for the wrappers' registers.
# Scan: a tile has exactly four chains of nearly equal length, and no top chain may be longer than
# the longest tile chain, which the tile's run records for the top's.
set targets {
    baringo {utilization 62.0 tolerance 2.0 ratio 1.2 ratio_tolerance 0.1 channel 10.0 top_layer M7
             slvt 28.0 leftover 1.0 sram_gap {7.0 10.0}}
    tile {utilization 68.0 tolerance 2.0 top_layer M6 slvt 28.0 chains 4 chain_spread 4 slice_sites 1}
}
set target [dict get $targets $level]

# views
set platform $::env(PLATFORM_DIR)
foreach lef [list $platform/lef/asap7_tech_1x_201209.lef \
        $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
        $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram7_64x256.lef] {
    need_file $lef
    read_lef $lef
}
if {$level eq "baringo"} {
    need_file $::env(TILE_LEF)
    read_lef $::env(TILE_LEF)
}
need_file $::env(CHECK_DEF)
if {[catch {read_def $::env(CHECK_DEF)} message]} {
    fail inputs 1 "$::env(CHECK_DEF) cannot be read: $message"
    finish
}

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
proc um {value} { ord::dbu_to_microns $value }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}
proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} { return 0 }
    return $number
}

# cell classes
proc kind {master} {
    set name [$master getName]
    if {[$master isBlock]} { return macro }
    if {[string match TAPCELL* $name]} { return tap }
    if {[regexp {^(FILLER|DECAP)} $name]} { return fill }
    if {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $name]} { return buffer }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} { return sequential }
    return logic
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [kind $master]
    if {$class in {macro fill}} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {$class eq "tap"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}

# Vt mix
if {$cells == 0} {
    fail inputs 1 "no placed cells in $::env(CHECK_DEF)"
} else {
    set share [expr {100.0 * $slvt / $cells}]
    if {$share > [dict get $target slvt]} {
        fail slvt [format %.1f%% $share] [format "%.1f%% of %d cells are SLVT, above %.0f%%" $share $cells [dict get $target slvt]]
    } else {
        pass slvt [format "%.1f%% of %d cells" $share $cells]
    }
}

# routing layers
# No signal wire or pin of this level may lie above its top layer.
set top_layer [layer_number [dict get $target top_layer]]
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # Each path, junction and via of the wire names the layer it is on or reaches.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [[$decoder getLayer] getName]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[[$decoder getTechVia] getTopLayer] getName]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set layer [[[$decoder getVia] getTopLayer] getName]
        } else {
            continue
        }
        if {[layer_number $layer] > $top_layer} { dict set high [$net getName] 1 }
    }
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[layer_number [[$box getTechLayer] getName]] > $top_layer} { dict set high [$bterm getName] 1 }
        }
    }
}
if {[dict size $high]} {
    fail layers [dict size $high] "[dict size $high] nets or pins above [dict get $target top_layer], such as [lindex [dict keys $high] 0]"
} else {
    pass layers "no signal wire or pin above [dict get $target top_layer]"
}

# The flow's routing layers must stop at the same layer.
set settings 0
foreach script [glob -nocomplain $::env(FLOW_DIR)/*.tcl] {
    set file [open $script]
    foreach line [split [read $file] "\n"] {
        if {![regexp {^\s*set_routing_layers\s+(.*)$} $line -> words]} continue
        incr settings
        foreach {option range} $words {
            if {![regexp {^M(\d+)-M(\d+)$} $range -> low up]} {
                fail inputs 1 "[file tail $script] sets $option $range, which this check cannot read"
            } elseif {$up > $top_layer} {
                fail layers 1 "[file tail $script] routes $option up to M$up"
            }
        }
    }
    close $file
}
if {!$settings} { fail inputs 1 "no set_routing_layers in $::env(FLOW_DIR)" }

# scan chains
proc driver_of {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[kind [$inst getMaster]] eq "buffer"} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}
# Scan inputs and output ports reached from a net through buffers and inverters alone.
# A tile's chain ports pass an AND gate with scan_en, which the flow names after the port.
proc port_gate {inst} {
    expr {[string match AND2* [[$inst getMaster] getName]] && [regexp {^scan_(in|out)_gate_\d+$} [$inst getName]]}
}
proc scan_sinks {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found $iterm
            } elseif {$pin eq "A" && ([kind [$inst getMaster]] eq "buffer" || [port_gate $inst])} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
    }
    return $found
}

set scan_flops {}
set domain {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict set scan_flops $inst 0
    dict set domain $inst [clock_root [$inst findITerm CLK]]
}
proc first_stage {inst} {
    global domain
    set driver [driver_of [[$inst findITerm D] getNet]]
    while {$driver ne "NULL" && [kind [[$driver getInst] getMaster]] eq "buffer"} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    expr {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]}
}

# Walks a chain from its scan input port; returns {registers end} with end the output port's name.
proc walk_chain {port} {
    global block scan_flops
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return [list {} "no port"] }
    set net [$bterm getNet]
    set chain {}
    while 1 {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            set names [lmap sink $sinks { expr {[string match *dbBTerm $sink] ? [$sink getName] : "[[$sink getInst] getName]/[[$sink getMTerm] getName]"} }]
            return [list $chain "[llength $sinks] scan loads ([join $names {, }]) after [llength $chain] registers"]
        }
        set sink [lindex $sinks 0]
        if {[string match *dbBTerm $sink]} { return [list $chain [$sink getName]] }
        set inst [$sink getInst]
        if {[[$inst getMaster] isBlock]} { return [list $chain "[$inst getName]/[[$sink getMTerm] getName]"] }
        if {[dict get $scan_flops $inst]} { return [list $chain "a loop at [$inst getName]"] }
        dict set scan_flops $inst 1
        lappend chain $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} { return [list $chain "an open output at [$inst getName]"] }
    }
}

# Returns the chain's length, or -1 when it does not run from its input port to its output port.
proc check_chain {name port expected_end clock} {
    global domain
    lassign [walk_chain $port] chain end
    if {$end ne $expected_end} {
        if {[regexp {^(\S+)/scan_in} $end -> tile]} {
            fail chains 1 "$name from $port enters $tile after [llength $chain] registers"
        } else {
            fail chains 1 "$name from $port ends at $end, not $expected_end"
        }
        return -1
    }
    set clocks [lsort -unique [lmap inst $chain { dict get $domain $inst }]]
    if {[llength $clocks] > 1 || ([llength $clocks] && $clocks ne $clock)} {
        fail chains 1 "$name mixes or misplaces clocks: $clocks, expected $clock"
    }
    if {[llength $chain] && [first_stage [lindex $chain end]]} {
        fail chains 1 "$name ends on the synchronizer stage [[lindex $chain end] getName]"
    }
    return [llength $chain]
}

set before $failures
if {$level eq "baringo"} {
    # longest tile chain, as the tile's run recorded it
    need_file $::env(CHAIN_RECORD)
    set file [open $::env(CHAIN_RECORD)]
    set record [string trim [read $file]]
    close $file
    if {![regexp {^longest_tile_chain (\d+)$} $record -> limit]} {
        fail inputs 1 "cannot read '$record' in $::env(CHAIN_RECORD)"
        finish
    }
    set lengths {}
    for {set port 48} {$port < 64} {incr port} {
        set clock [expr {$port == 63 ? "hclk" : "clk"}]
        set length [check_chain "chain $port" "scan_in\[$port\]" "scan_out\[$port\]" $clock]
        if {$length > $limit} { fail chains $length "chain $port holds $length registers, more than the longest tile chain ($limit)" }
        lappend lengths $length
    }
    # Tile chain 4t + c enters tile t at scan_in[c] and leaves it at scan_out[c].
    for {set port 0} {$port < 48} {incr port} {
        set tile [$block findInst "u_tile_[expr {$port / 4}]"]
        if {$tile eq "NULL"} { fail chains 1 "no tile for chain $port"; continue }
        lassign [walk_chain "scan_in\[$port\]"] chain end
        if {$end ne "[$tile getName]/scan_in\[[expr {$port % 4}]\]" || [llength $chain]} {
            fail chains 1 "scan_in\[$port\] reaches $end after [llength $chain] registers"
        }
        set pin [$tile findITerm "scan_out\[[expr {$port % 4}]\]"]
        set sinks [expr {[$pin getNet] eq "NULL" ? {} : [scan_sinks [$pin getNet]]}]
        set sink [lindex $sinks 0]
        if {[llength $sinks] != 1 || ![string match *dbBTerm $sink] || [$sink getName] ne "scan_out\[$port\]"} {
            fail chains 1 "[$tile getName]/scan_out\[[expr {$port % 4}]\] does not reach scan_out\[$port\] alone"
        }
    }
} else {
    set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
        if {![string match {scan_in\[*} [$bterm getName]]} continue
        $bterm getName
    }]]
    if {[llength $ports] != [dict get $target chains]} {
        fail chains "[llength $ports] target [dict get $target chains]" "[llength $ports] scan inputs, not [dict get $target chains]"
    }
    set lengths {}
    for {set port 0} {$port < [dict get $target chains]} {incr port} {
        lappend lengths [check_chain "chain $port" "scan_in\[$port\]" "scan_out\[$port\]" clk]
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$shortest >= 0 && $longest - $shortest > [dict get $target chain_spread]} {
        fail chains [expr {$longest - $shortest}] "chain lengths $lengths differ by [expr {$longest - $shortest}], more than [dict get $target chain_spread]"
    }
    # The top's check reads the longest chain from here.
    set file [open $::env(CHAIN_RECORD) w]
    puts $file "longest_tile_chain $longest"
    close $file
}
set loose [llength [lmap {inst used} $scan_flops { if {$used} continue; set inst }]]
if {$loose} { fail chains $loose "$loose scan registers are on no chain" }
if {$failures == $before} { pass chains "lengths [join $lengths { }]" }

# utilization over the placement area
# Rows outside soft blockages are the level's own placement area; taps count as cells.
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft [box_um [$blockage getBBox]] }
}
proc clipped_length {x0 x1 boxes y0 y1} {
    set cuts {}
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$by0 < $y1 - 1e-6 && $by1 > $y0 + 1e-6 && $bx1 > $x0 && $bx0 < $x1} {
            lappend cuts [list [expr {max($bx0, $x0)}] [expr {min($bx1, $x1)}]]
        }
    }
    set length 0.0
    set reach $x0
    foreach cut [lsort -real -index 0 $cuts] {
        lassign $cut c0 c1
        if {$c1 <= $reach} continue
        set length [expr {$length + $c1 - max($c0, $reach)}]
        set reach $c1
    }
    return $length
}
set row_area 0.0
set rows {}
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    lappend rows [list $x0 $y0 $x1 $y1]
    set row_area [expr {$row_area + ($x1 - $x0 - [clipped_length $x0 $x1 $soft $y0 $y1]) * ($y1 - $y0)}]
}
if {$row_area <= 0} {
    fail inputs 1 "no placement rows in $::env(CHECK_DEF)"
} else {
    set utilization [expr {100.0 * $cell_area / $row_area}]
    set goal [dict get $target utilization]
    if {abs($utilization - $goal) > [dict get $target tolerance]} {
        fail utilization [format "%.1f%% target %.1f%%" $utilization $goal] [format "%.1f%% over %.0f um2 of placement area, target %.0f%%" $utilization $row_area $goal]
    } else {
        pass utilization [format "%.1f%% (%.0f um2 of cells over %.0f um2)" $utilization $cell_area $row_area]
    }
}

# pins
proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { return [list [[$box getTechLayer] getName] {*}[box_um $box]] }
    }
    return {}
}
proc vertical {layer_name} { expr {[[[ord::get_db] getTech] findLayer $layer_name] ne "NULL" && [[[[ord::get_db] getTech] findLayer $layer_name] getDirection] eq "VERTICAL"} }

if {$level eq "tile"} {
    set misplaced {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        lassign [pin_box $bterm] layer x0 y0 x1 y1
        if {$layer ne "M5" || abs($y0 - $die_y0) > 1e-3} { lappend misplaced [$bterm getName] }
    }
    if {[llength $misplaced]} {
        fail pins [llength $misplaced] "[llength $misplaced] signal pins off the south edge or off M5, such as [lindex $misplaced 0]"
    } else {
        pass pins "every signal pin on the south edge on M5"
    }
}

if {$level eq "baringo"} {
    need_file $::env(PIN_ORDER)
    set file [open $::env(PIN_ORDER)]
    set edge ""
    set order {south {} west {}}
    foreach line [split [read $file] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#" || $line eq "..."} continue
        if {[regexp {^(\w+):$} $line -> edge]} continue
        dict lappend order $edge $line
    }
    close $file
    set listed [concat {*}[dict values $order]]
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {[$bterm getName] ni $listed} { fail pins 1 "[$bterm getName] is in no edge's order" }
    }
    dict for {edge names} $order {
        set previous -1e9
        set wrong {}
        foreach name $names {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { fail pins 1 "$name is listed but is no port"; continue }
            lassign [pin_box $bterm] layer x0 y0 x1 y1
            if {$layer eq ""} { fail pins 1 "$name is not placed"; continue }
            if {$edge eq "south"} {
                set on_edge [expr {abs($y0 - $die_y0) < 1e-3 && [vertical $layer]}]
                set position $x0
            } elseif {$edge eq "west"} {
                set on_edge [expr {abs($x0 - $die_x0) < 1e-3 && ![vertical $layer]}]
                set position $y0
            } else {
                fail inputs 1 "$edge is no edge of the order"
                break
            }
            if {!$on_edge} { fail pins 1 "$name is not on the $edge edge ($layer at $x0 $y0)" }
            if {$position <= $previous} { lappend wrong $name }
            set previous $position
        }
        if {[llength $wrong]} {
            fail pins [llength $wrong] "[llength $wrong] pins of the $edge edge are out of the committed order, such as [lrange $wrong 0 2]"
        } else {
            pass pins "[llength $names] pins on the $edge edge in order"
        }
    }
}

# tile grid, SRAM column, channels and keep-outs
if {$level eq "baringo"} {
    set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
    if {abs($ratio - [dict get $target ratio]) > [dict get $target ratio_tolerance]} {
        fail outline [format "%.3f target %.1f" $ratio [dict get $target ratio]] [format "width to height %.3f, target %.1f" $ratio [dict get $target ratio]]
    } else {
        pass outline [format "%.3f x %.3f um, ratio %.3f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $ratio]
    }

    set tiles {}
    set srams {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {$name eq "baringo_tile"} { lappend tiles $inst }
        if {$name eq "fakeram7_64x256"} { lappend srams $inst }
    }
    foreach tile $tiles {
        if {[$tile getOrient] ne "R0"} { fail orientation 1 "[$tile getName] is [$tile getOrient], not R0" }
    }

    # Channels are the gaps between neighbouring tile columns and rows.
    set columns [lsort -real -unique [lmap tile $tiles { um [[$tile getBBox] xMin] }]]
    set tile_rows [lsort -real -unique [lmap tile $tiles { um [[$tile getBBox] yMin] }]]
    set tile_box [box_um [[lindex $tiles 0] getBBox]]
    set tile_width [expr {[lindex $tile_box 2] - [lindex $tile_box 0]}]
    set tile_height [expr {[lindex $tile_box 3] - [lindex $tile_box 1]}]
    set widths {}
    foreach {list size} [list $columns $tile_width $tile_rows $tile_height] {
        for {set i 1} {$i < [llength $list]} {incr i} {
            lappend widths [expr {[lindex $list $i] - [lindex $list [expr {$i - 1}]] - $size}]
        }
    }
    set widest [tcl::mathfunc::max {*}$widths]
    if {[llength $tiles] != [llength $columns] * [llength $tile_rows]} {
        fail channels 1 "[llength $tiles] tiles do not fill a grid of [llength $columns] columns and [llength $tile_rows] rows"
    } elseif {$widest > [dict get $target channel] || [tcl::mathfunc::min {*}$widths] <= 0} {
        set channel_limit [dict get $target channel]
        set wrong [llength [lmap width $widths { if {$width > $channel_limit || $width <= 0} { set width } else continue }]]
        fail channels $wrong [format "channel widths %s um, limit %.0f" [lmap w $widths { format %.2f $w }] $channel_limit]
    } else {
        pass channels [format "%d x %d tiles, channels up to %.2f um" [llength $columns] [llength $tile_rows] $widest]
    }

    # Every channel must be under a soft blockage, and hold buffers, inverters and taps only.
    set channels {}
    set grid_y0 [lindex $tile_rows 0]
    set grid_y1 [expr {[lindex $tile_rows end] + $tile_height}]
    set grid_x0 [lindex $columns 0]
    set grid_x1 [expr {[lindex $columns end] + $tile_width}]
    for {set i 1} {$i < [llength $columns]} {incr i} {
        lappend channels [list [expr {[lindex $columns [expr {$i - 1}]] + $tile_width}] $grid_y0 [lindex $columns $i] $grid_y1]
    }
    for {set i 1} {$i < [llength $tile_rows]} {incr i} {
        lappend channels [list $grid_x0 [expr {[lindex $tile_rows [expr {$i - 1}]] + $tile_height}] $grid_x1 [lindex $tile_rows $i]]
    }
    set uncovered 0
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        set free [expr {$x1 - $x0 - [clipped_length $x0 $x1 $soft [expr {($y0 + $y1) / 2 - 0.01}] [expr {($y0 + $y1) / 2 + 0.01}]]}]
        if {$free > 1e-3} { incr uncovered }
    }
    if {$uncovered} {
        fail channel_blockage $uncovered "$uncovered channels are not under a soft blockage"
    } else {
        pass channel_blockage "every channel under a soft blockage"
    }

    # SRAM column
    set halo 0.54
    set sram_boxes {}
    foreach sram $srams {
        lassign [box_um [$sram getBBox]] x0 y0 x1 y1
        lappend sram_boxes [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    }
    set intruders 0
    set in_channels {}
    foreach inst [$block getInsts] {
        set class [kind [$inst getMaster]]
        if {$class in {macro fill tap}} continue
        set box [box_um [$inst getBBox]]
        foreach sram_box $sram_boxes {
            if {[overlap $box $sram_box]} { incr intruders; break }
        }
        if {$class ne "buffer"} {
            foreach channel $channels {
                if {[overlap $box $channel]} { lappend in_channels "[$inst getName] ([[$inst getMaster] getName])"; break }
            }
        }
    }
    if {$intruders} {
        fail sram_halo $intruders "$intruders cells inside an SRAM's $halo um halo"
    } else {
        pass sram_halo "no cell inside an SRAM's $halo um halo"
    }
    if {[llength $in_channels]} {
        fail channel_cells [llength $in_channels] "[llength $in_channels] cells other than buffers in the channels, such as [lrange $in_channels 0 1]"
    } else {
        pass channel_cells "buffers, inverters and taps only in the channels"
    }

    set by_row {}
    foreach name [lsort -dictionary [lmap sram $srams { $sram getName }]] {
        set sram [$block findInst $name]
        dict lappend by_row [um [[$sram getBBox] yMin]] $sram
    }
    set row_index 0
    set sram_index 0
    set bad_pairs 0
    foreach y [lsort -real [dict keys $by_row]] {
        set pair [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} [dict get $by_row $y]]
        if {[llength $pair] != 2} { fail orientation 1 "SRAM row at $y um holds [llength $pair] SRAMs"; incr bad_pairs; continue }
        lassign $pair west east
        set gap [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
            fail orientation 1 "SRAMs [$west getName] and [$east getName] are [$west getOrient] and [$east getOrient], not MY and R0"
            incr bad_pairs
        }
        lassign [dict get $target sram_gap] low up
        if {$gap < $low || $gap > $up} { fail orientation 1 [format "pin channel of %.2f um at %s um" $gap $y]; incr bad_pairs }
        foreach sram $pair {
            if {![regexp {(\d+)} [$sram getName] -> number] || $number / 2 != $row_index} {
                fail orientation 1 "[$sram getName] stands in SRAM row $row_index"
                incr bad_pairs
            }
            if {[um [[$sram getBBox] xMax]] > $grid_x0} { fail orientation 1 "[$sram getName] is not west of the tiles"; incr bad_pairs }
        }
        incr row_index
    }
    if {!$bad_pairs} { pass orientation "$row_index mirrored SRAM pairs facing pin channels, SRAMs 0 to 2 at the south end, tiles R0" }

    # Nothing in the core may belong to none of the tiles, SRAM halos, channels and rows.
    set parts [concat [lmap tile $tiles { box_um [$tile getBBox] }] $sram_boxes $channels $rows]
    set leftover 0.0
    for {set y $core_y0} {$y < $core_y1 - 1e-6} {set y [expr {$y + 0.27}]} {
        set covered [clipped_length $core_x0 $core_x1 $parts $y [expr {$y + 0.27}]]
        set leftover [expr {$leftover + ($core_x1 - $core_x0 - $covered) * 0.27}]
    }
    set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
    set share [expr {100.0 * $leftover / $core_area}]
    if {$share > [dict get $target leftover]} {
        fail leftover [format %.2f%% $share] [format "%.0f um2 (%.2f%% of the core) belongs to no tile, SRAM halo, channel or row" $leftover $share]
    } else {
        pass leftover [format "%.0f um2 (%.2f%% of the core) outside tiles, SRAM halos, channels and rows" $leftover $share]
    }

    # The sign-off drop analysis must feed each supply on its own M9 straps.
    need_file $::env(SIGNOFF_CONFIG)
    set file [open $::env(SIGNOFF_CONFIG)]
    set text [read $file]
    close $file
    foreach net_name {VDD VSS} {
        if {![regexp "sources\\.$net_name = \\\[(\[^\\n\]*)\\\]" $text -> points]} {
            fail inputs 1 "no sources for $net_name in $::env(SIGNOFF_CONFIG)"
            continue
        }
        set straps {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} { lappend straps [box_um $wire] }
            }
        }
        set off 0
        set count 0
        foreach {- layer x y} [regexp -all -inline {\[\s*"(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\s*\]} $points] {
            incr count
            set on 0
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {$layer eq "M9" && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set on 1; break }
            }
            if {!$on} { incr off }
        }
        if {$count == 0} {
            fail inputs 1 "no $net_name source point read in $::env(SIGNOFF_CONFIG)"
        } elseif {$off} {
            fail power $off "$off of $count $net_name sources are off its M9 straps"
        } else {
            pass power "$count $net_name sources on its M9 straps"
        }
    }
}

# supplies
# Every supply pin of every cell and macro must sit on the supply net of its own kind.
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    fail supply [llength $unconnected] "[llength $unconnected] supply pins on no supply net of their kind, such as [lrange $unconnected 0 2]"
} else {
    pass supply "every supply pin on its supply net"
}

# macros
# A macro must be fixed, on the placement grid, inside the core and clear of every other macro.
set macro_boxes {}
set illegal {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [box_um [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "[$inst getName] is [$inst getPlacementStatus]" }
    if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
        lappend illegal "[$inst getName] leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % [$tech getManufacturingGrid] || $y % [$tech getManufacturingGrid]} { lappend illegal "[$inst getName] is off the manufacturing grid" }
    foreach {name other} $macro_boxes {
        if {[overlap $box $other]} { lappend illegal "[$inst getName] overlaps $name" }
    }
    lappend macro_boxes [$inst getName] $box
}
if {[llength $illegal]} {
    fail macros [llength $illegal] "[llength $illegal] illegal macro placements: [lrange $illegal 0 2]"
} else {
    pass macros "[expr {[llength $macro_boxes] / 2}] macros fixed, on grid, inside the core and apart"
}

# slice registers
# The tile flow records each slice register's fixed place; the layout may move none by more than a site.
if {$level eq "tile"} {
    need_file $::env(SLICE_FILE)
    set file [open $::env(SLICE_FILE)]
    set moved 0
    set count 0
    set worst 0.0
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
        if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
            fail inputs 1 "cannot read '$line' in $::env(SLICE_FILE)"
            continue
        }
        lassign $line name x y
        incr count
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { fail slices 1 "$name is gone"; incr moved; continue }
        lassign [$inst getLocation] ix iy
        set dx [expr {abs([um $ix] - $x)}]
        set dy [expr {abs([um $iy] - $y)}]
        set worst [expr {max($worst, $dx)}]
        if {$dx > 0.054 * [dict get $target slice_sites] + 1e-6 || $dy > 1e-6} { incr moved }
    }
    close $file
    if {$count == 0} {
        fail inputs 1 "$::env(SLICE_FILE) lists no registers"
    } elseif {$moved} {
        fail slices $moved "$moved of $count slice registers moved by more than one site or off their row"
    } else {
        pass slices [format "%d slice registers, largest move %.3f um" $count $worst]
    }
}

finish
