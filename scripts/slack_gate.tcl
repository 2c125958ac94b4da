#!/usr/bin/env tclsh
# Fails on negative slack of the flow's own timing reports that signoff/pending does not list
#
# usage: tclsh scripts/slack_gate.tcl PENDING NAME REPORT [NAME REPORT ...]
# A report gives "worst slack max X" and "worst slack min Y" in ps. A miss passes only where the
# pending list holds the row NAME_setup or NAME_hold (NAME such as tile_routed_ss).

proc read_pending {path} {
    set keys {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend keys [lindex [split $line] 0]
    }
    close $file
    return $keys
}

proc read_slack {path kind} {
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
set pending [read_pending [lindex $arguments 0]]
set failures 0
set passes 0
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
        } elseif {$key in $pending} {
            puts "pending $key: worst slack $slack ps (listed in signoff/pending)"
            incr passes
        } else {
            puts "FAIL $key: worst slack $slack ps and no pending row"
            incr failures
        }
    }
}
puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
