# Bit slices of the vertex and edge-function datapath

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/4_scan_swap.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
layout_settings

set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

# slice words
# The pipeline registers of the vertex lanes (accumulators, scalar digits, vertices), of the
# triangle's vertices and of the three edge units (carry-save rows and edge values), by register
# name. A word is a register of eight bits or more; brackets of inner indexes may stand escaped.
set word_patterns {
    {^u_lane_(even|odd)\.u_(base|direction)_[xyz]\.accumulator_q$}
    {^u_lane_(even|odd)\.scalar_digit_q\\?\[\d+\\?\]$}
    {^u_lane_(even|odd)\.vertex_\w+_q$}
    {^u_triangle\.vertex_[abc]_[xyz]_q$}
    {^u_edge_[uvw]\.edge_q$}
    {^u_edge_[uvw]\.u_rows\.g_row\\?\[\d+\\?\]\.sum_q$}
}
set least_width 8

set words {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {![regexp {^(.*?)\\?\[(\d+)\\?\](\$\w+)?$} [$inst getName] -> word bit]} continue
    foreach pattern $word_patterns {
        if {[regexp $pattern $word]} {
            dict lappend words $word [list $bit $inst]
            break
        }
    }
}
dict for {word bits} $words {
    if {[llength $bits] < $least_width} { dict unset words $word }
}
if {![dict size $words]} { error "slices: no register matches the slice patterns" }

# seed placement
# A placement of the whole tile shows where each word's logic pulls it; the word is then laid as a
# run at that place.
global_placement -density 0.70 -skip_io

# rows and their taps
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set row_height 0.27
set site_width 0.054
set orients {}
foreach row [$block getRows] {
    dict set orients [um [[$row getBBox] yMin]] [$row getOrient]
}
set rows [lsort -real [dict keys $orients]]
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    dict lappend occupied [um [$box yMin]] [list [um [$box xMin]] [um [$box xMax]]]
}

# A flop every two flop widths leaves room for the slice's own logic beside it. A word longer than
# the row's reach is cut into runs on neighbouring rows, each in rising bit order from the west.
set pitch_factor 2.0
set reach [expr {0.9 * ($core_x1 - $core_x0)}]

proc snap {value} {
    global site_width core_x0
    expr {$core_x0 + round(($value - $core_x0) / $site_width) * $site_width}
}
proc overlapping {y x0 x1} {
    global occupied
    if {![dict exists $occupied $y]} { return "" }
    foreach span [dict get $occupied $y] {
        lassign $span s0 s1
        if {$x0 < $s1 - 1e-6 && $s0 < $x1 - 1e-6} { return $s1 }
    }
    return ""
}
# Places a run of flops on row y from x0 on; returns the places, or an empty list if the row is full.
proc lay_run {y x0 flops pitch} {
    global core_x1 site_width
    set places {}
    set x [snap $x0]
    foreach inst $flops {
        set width [um [[$inst getMaster] getWidth]]
        while {[set blocker [overlapping $y $x [expr {$x + $width}]]] ne ""} {
            set x [expr {[snap $blocker] < $blocker - 1e-6 ? [snap $blocker] + $site_width : [snap $blocker]}]
        }
        if {$x + $width > $core_x1 + 1e-6} { return {} }
        lappend places [list $inst $x]
        set x [snap [expr {$x + $pitch}]]
    }
    return $places
}

set record [open $::env(BUILD_DIR)/slices.txt w]
puts $record "# slice registers of the tile: instance, x and y in um, as fixed before global placement"
set placed 0

# Wider words go first, so that they find room nearest their logic.
set order [lsort -integer -decreasing -index 1 [lmap word [dict keys $words] { list $word [llength [dict get $words $word]] }]]
foreach item $order {
    set word [lindex $item 0]
    set bits [lsort -integer -index 0 [dict get $words $word]]
    set flops [lmap bit $bits { lindex $bit 1 }]
    set width [um [[[lindex $flops 0] getMaster] getWidth]]
    set pitch [expr {$pitch_factor * $width}]
    set per_run [expr {int(floor($reach / $pitch))}]
    set runs [expr {int(ceil([llength $flops] / double($per_run)))}]
    set per_run [expr {int(ceil([llength $flops] / double($runs)))}]

    # centre of the word in the seed placement
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $flops {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [um [$box xMin]]}]
        set sum_y [expr {$sum_y + [um [$box yMin]]}]
    }
    set centre_x [expr {$sum_x / [llength $flops]}]
    set centre_y [expr {$sum_y / [llength $flops]}]
    set length [expr {($per_run - 1) * $pitch + $width}]
    set start_x [expr {min(max($centre_x - $length / 2, $core_x0), $core_x1 - $length)}]
    set first_row [expr {int(round(($centre_y - [lindex $rows 0]) / $row_height)) - $runs / 2}]

    for {set run 0} {$run < $runs} {incr run} {
        set members [lrange $flops [expr {$run * $per_run}] [expr {($run + 1) * $per_run - 1}]]
        set target [expr {min(max($first_row + $run, 0), [llength $rows] - 1)}]
        set places {}
        # A run that meets taps and earlier runs on its way can pass the core's east edge, so it
        # starts a little further west before it moves to another row.
        for {set step 0} {$step < [llength $rows]} {incr step} {
            foreach candidate [list [expr {$target + $step}] [expr {$target - $step}]] {
                if {$candidate < 0 || $candidate >= [llength $rows]} continue
                foreach shift {0.0 2.7 5.4 10.8} {
                    set places [lay_run [lindex $rows $candidate] [expr {max($start_x - $shift, $core_x0)}] $members $pitch]
                    if {[llength $places]} break
                }
                if {[llength $places]} { set y [lindex $rows $candidate]; break }
            }
            if {[llength $places]} break
        }
        if {![llength $places]} { error "slices: no row has room for $word" }
        foreach place $places {
            lassign $place inst x
            $inst setOrient [dict get $orients $y]
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus FIRM
            dict lappend occupied $y [list $x [expr {$x + [um [[$inst getMaster] getWidth]]}]]
            puts $record [list [$inst getName] [format %.3f $x] [format %.3f $y]]
            incr placed
        }
    }
}
puts "slices: $placed registers in [dict size $words] words"
close $record

save_stage 5_slices
