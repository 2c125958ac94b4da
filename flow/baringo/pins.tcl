# Top pins in the committed order

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/1_floorplan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# edges
# South pins are on M5 and west pins on M6, which crosses the SRAM column over its obstructions.
# Each edge has a track grid, a pitch and the stretch that its pins may use.
dict set edges south layer M5
dict set edges south track {0.012 0.048}
dict set edges south pitch 0.192
dict set edges south size {0.024 0.288}
dict set edges south from [expr {[ord::dbu_to_microns [$core xMin]] + 12.0}]
dict set edges south to [expr {[ord::dbu_to_microns [$core xMax]] - 4.0}]
dict set edges west layer M6
dict set edges west track {0.016 0.064}
dict set edges west pitch 0.256
dict set edges west size {0.288 0.032}
dict set edges west from [expr {[ord::dbu_to_microns [$core yMin]] + 1.0}]
dict set edges west to [expr {[ord::dbu_to_microns [$core yMax]] - 1.0}]

# read the order
# Runs are kept as {open_before open_after pins}.
set runs [dict create south {} west {}]
set edge ""
set run {}
set open_before 0
set file [open $::env(PIN_ORDER)]
set listed {}
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^(\w+):$} $line -> name]} {
        if {[llength $run]} { dict lappend runs $edge [list $open_before 0 $run] }
        if {![dict exists $edges $name]} { error "pin order: no edge $name" }
        set edge $name
        set run {}
        set open_before 0
    } elseif {$line eq "..."} {
        if {[llength $run]} { dict lappend runs $edge [list $open_before 1 $run] }
        set run {}
        set open_before 1
    } else {
        if {$edge eq ""} { error "pin order: $line comes before any edge" }
        if {[$block findBTerm $line] eq "NULL"} { error "pin order: no port $line" }
        if {$line in $listed} { error "pin order: $line is listed twice" }
        lappend listed $line
        lappend run $line
    }
}
if {[llength $run]} { dict lappend runs $edge [list $open_before 0 $run] }
close $file

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {$name ni $listed} { error "pin order: port $name is not listed" }
}

proc on_track {value track} {
    lassign $track offset pitch
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# tile rows
# A run whose pins all lead to tiles of one row gets that row's channel as its target: the
# channel south of the row, or the band under the first row.
set tile_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "baringo_tile"} continue
    dict set tile_rows [ord::dbu_to_microns [[$inst getBBox] yMin]] 1
    set tile_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}
set tile_rows [lsort -real [dict keys $tile_rows]]
proc target_of {block pins} {
    global tile_rows tile_height
    set rows {}
    foreach pin $pins {
        set row ""
        foreach iterm [[[$block findBTerm $pin] getNet] getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "baringo_tile"} { set row [ord::dbu_to_microns [[$inst getBBox] yMin]] }
        }
        if {$row eq ""} { return "" }
        dict set rows $row 1
    }
    if {[dict size $rows] != 1} { return "" }
    set index [lsearch -real $tile_rows [dict keys $rows]]
    set floor [expr {$index ? [lindex $tile_rows [expr {$index - 1}]] + $tile_height : [ord::dbu_to_microns [[$block getCoreArea] yMin]]}]
    expr {($floor + [lindex $tile_rows $index]) / 2.0}
}

# positions along each edge
# Packed runs are laid first, from the end they hold to. The runs between them then follow in
# order: a run with a target is centred on it as far as the runs before it allow, and runs
# without one share what is left between their neighbours.
set places {}
proc lay {edge pins start step} {
    global places edges
    set position $start
    foreach pin $pins {
        lappend places $edge $pin [on_track $position [dict get $edges $edge track]]
        set position [expr {$position + $step}]
    }
}
dict for {edge edge_runs} $runs {
    set pitch [dict get $edges $edge pitch]
    set gap [expr {4 * $pitch}]
    set low [dict get $edges $edge from]
    set high [dict get $edges $edge to]
    set middle {}
    foreach run $edge_runs {
        lassign $run before after pins
        set length [expr {([llength $pins] - 1) * $pitch}]
        if {$before && !$after} {
            lay $edge $pins [expr {$high - $length}] $pitch
            set high [expr {$high - $length - $gap}]
        } elseif {!$before} {
            lay $edge $pins $low $pitch
            set low [expr {$low + $length + $gap}]
        } else {
            lappend middle $pins
        }
    }

    set cursor $low
    set waiting {}
    foreach pins [concat $middle [list {}]] {
        set target [expr {[llength $pins] && $edge eq "west" ? [target_of $block $pins] : ""}]
        if {[llength $pins] && $target eq ""} {
            lappend waiting $pins
            continue
        }
        # room the waiting runs need at the least pitch
        set need 0.0
        foreach run $waiting { set need [expr {$need + [llength $run] * $pitch + $gap}] }
        if {[llength $pins]} {
            set length [expr {([llength $pins] - 1) * $pitch}]
            set start [expr {max($target - $length / 2.0, $cursor + $need)}]
            set end [expr {$start - $gap}]
        } else {
            set end $high
        }
        set count [llength [concat {*}$waiting]]
        if {$count} {
            set runs_gap [expr {[llength $waiting] > 1 ? $gap : 0.0}]
            set step [expr {($end - $cursor - ([llength $waiting] - 1) * $runs_gap) / max($count - 1, 1)}]
            if {$step < $pitch} { error "pin order: $edge edge is too short for its spread runs" }
            foreach run $waiting {
                lay $edge $run $cursor $step
                set cursor [expr {$cursor + [llength $run] * $step + $runs_gap}]
            }
            set waiting {}
        }
        if {[llength $pins]} {
            if {$start + $length > $high} { error "pin order: $edge edge is too short for the run at $target um" }
            lay $edge $pins $start $pitch
            set cursor [expr {$start + $length + $gap}]
        }
    }
}

foreach {edge pin position} $places {
    if {$edge eq "south"} {
        set location [list $position 0]
    } else {
        set location [list 0 $position]
    }
    place_pin -pin_name $pin -layer [dict get $edges $edge layer] -location $location \
        -pin_size [dict get $edges $edge size] -force_to_die_boundary
}

save_stage 2_pins
