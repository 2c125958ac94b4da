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

# positions along each edge
# Packed runs are laid first, from the end they hold to, and spread runs then share what is left.
set places {}
dict for {edge edge_runs} $runs {
    set pitch [dict get $edges $edge pitch]
    set low [dict get $edges $edge from]
    set high [dict get $edges $edge to]
    set count [llength $edge_runs]
    set starts {}
    set ends {}
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $edge_runs $i] before after pins
        set length [expr {([llength $pins] - 1) * $pitch}]
        if {$before && !$after} {
            dict set starts $i [expr {$high - $length}]
            set high [expr {$high - $length - 4 * $pitch}]
        } elseif {!($before && $after)} {
            dict set starts $i $low
            set low [expr {$low + $length + 4 * $pitch}]
        }
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $edge_runs $i] before after pins
        if {[dict exists $starts $i]} {
            set start [dict get $starts $i]
            set step $pitch
        } else {
            set step [expr {($high - $low) / max([llength $pins] - 1, 1)}]
            if {$step < $pitch} { error "pin order: $edge edge is too short for its spread run" }
            set start $low
        }
        set position $start
        foreach pin $pins {
            lappend places $edge $pin [on_track $position [dict get $edges $edge track]]
            set position [expr {$position + $step}]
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
