#!/usr/bin/env tclsh
# Fails on a missed floorplan or scan target that signoff/pending does not list
#
# usage: tclsh scripts/target_gate.tcl PENDING LOG [LOG ...]
# Each LOG is the output of scripts/check_targets.tcl for one level. A line "FAIL LEVEL ITEM: text"
# passes only where the pending list holds the row targets_LEVEL_ITEM. A log without its closing
# line "LEVEL: N targets missed" fails, since its check did not finish.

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

if {[llength $argv] < 2} {
    puts stderr "usage: target_gate.tcl PENDING LOG \[LOG ...\]"
    exit 2
}
set pending [read_pending [lindex $argv 0]]
set failures 0
set passes 0
foreach log [lrange $argv 1 end] {
    if {![file exists $log]} {
        puts "FAIL $log: missing"
        incr failures
        continue
    }
    set file [open $log]
    set lines [split [read $file] \n]
    close $file
    set finished 0
    foreach line $lines {
        if {[regexp {^(\S+): (\d+) targets missed$} $line -> level count]} {
            set finished 1
        } elseif {[regexp {^FAIL (\S+) (\S+): (.*)$} $line -> level item text]} {
            set key targets_${level}_$item
            if {$key in $pending} {
                puts "pending $key: $text"
                incr passes
            } else {
                puts "FAIL $key: $text"
                incr failures
            }
        } elseif {[regexp {^pass } $line]} {
            incr passes
        }
    }
    if {!$finished} {
        puts "FAIL $log: the check did not finish"
        incr failures
    }
}
puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
