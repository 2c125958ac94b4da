#!/usr/bin/env tclsh
# Fails on negative slack of the flow's own timing reports that signoff/pending does not list at its figure
#
# usage: tclsh scripts/slack_gate.tcl PENDING NAME REPORT [NAME REPORT ...]
# A report gives "worst slack max X" and "worst slack min Y" in ps. A negative slack passes only
# where the row NAME_setup or NAME_hold (NAME such as tile_routed_ss) lists a worst slack, written
# as "-5.1 ps", that the report does not fall below. Every row with a key ending in _setup or _hold
# must give its figure in that form.

# slack rows: key -> worst slack in ps
proc read_rows {path} {
    global failures
    set rows {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set words [regexp -inline -all {\S+} $line]
        set key [lindex $words 0]
        if {[string first : $key] >= 0 || ![regexp {_(setup|hold)$} $key]} continue
        set value [lindex $words 1]
        if {[dict exists $rows $key]} {
            puts "FAIL pending row $key: listed twice"
            incr failures
        } elseif {![string is double -strict $value] || [lindex $words 2] ne "ps"} {
            puts "FAIL pending row $key: cannot read the figure '[lrange $words 1 2]'"
            incr failures
        } else {
            dict set rows $key $value
        }
    }
    close $file
    return $rows
}

proc read_slack {path kind} {
    if {![file exists $path]} { error "$path is missing" }
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -line "^worst slack $kind (\\S+)\\s*$" $text -> value] || ![string is double -strict $value]} {
        error "$path: no readable line 'worst slack $kind'"
    }
    return $value
}

set arguments $argv
if {[llength $arguments] < 3 || [llength $arguments] % 2 != 1} {
    puts stderr "usage: slack_gate.tcl PENDING NAME REPORT \[NAME REPORT ...\]"
    exit 2
}
set failures 0
set passes 0
set pending [lindex $arguments 0]
if {![file exists $pending]} {
    puts "FAIL $pending: missing"
    puts "0 passed, 1 failed"
    exit 1
}
set rows [read_rows $pending]

foreach {level report} [lrange $arguments 1 end] {
    foreach {kind check} {max setup min hold} {
        set key ${level}_$check
        if {[catch {read_slack $report $kind} slack]} {
            puts "FAIL $key: $slack"
            incr failures
            continue
        }
        if {$slack >= 0} {
            puts "pass $key: worst slack $slack ps"
            incr passes
            if {[dict exists $rows $key]} { puts "note: nothing fails under the pending row $key" }
        } elseif {![dict exists $rows $key]} {
            puts "FAIL $key: worst slack $slack ps with no pending row"
            incr failures
        } elseif {$slack < [dict get $rows $key]} {
            puts "FAIL $key: worst slack $slack ps is worse than the listed [dict get $rows $key] ps"
            incr failures
        } else {
            puts "pending $key: worst slack $slack ps (listed at [dict get $rows $key] ps)"
            incr passes
        }
    }
}
puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
