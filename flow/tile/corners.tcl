# Slow and fast corners in one session, for the stages that repair hold

# Every kit view that the libraries file reads for the slow corner is read again with its FF twin
# for the fast corner, so both corners see the same cells and the stage settings stay in one place.
define_corners slow fast
rename read_liberty read_liberty_one_corner
proc read_liberty {file} {
    read_liberty_one_corner -corner slow $file
    read_liberty_one_corner -corner fast [string map {_SS_ _FF_} $file]
}
source $::env(FLOW_DIR)/libraries.tcl
rename read_liberty {}
rename read_liberty_one_corner read_liberty

# Share of SLVT cells, taps and fill left out.
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
    }
    expr {100.0 * $slvt / $cells}
}

# Worst setup and hold slack of each corner, in one line for the log.
proc corner_summary {label} {
    set line $label
    foreach corner {slow fast} {
        append line [format " %s setup %.1f hold %.1f" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    append line [format " tns %.1f slvt %.1f%%" [total_negative_slack -max] [slvt_share]]
    puts $line
}

# SLVT share
# Repair may turn cells to SLVT freely. Above the share given, the SLVT cells with the most setup
# slack go back to their LVT twin, never one with less slack than least_slack.
proc limit_slvt {share least_slack} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set cells 0
    set slvt {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        incr cells
        if {![string match *_ASAP7_75t_SL $master]} continue
        set worst 1e9
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $worst} { set worst $slack }
        }
        lappend slvt [list $worst $inst $master]
    }
    set excess [expr {[llength $slvt] - int($share * $cells)}]
    set swapped 0
    foreach item [lsort -real -decreasing -index 0 $slvt] {
        lassign $item slack inst master
        if {$swapped >= $excess || $slack < $least_slack} break
        set twin [$db findMaster [regsub {_SL$} $master _L]]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        incr swapped
    }
    puts [format "vt mix: %d of %d SLVT cells back to LVT, of %d cells" $swapped [llength $slvt] $cells]
    return $swapped
}
