#!/usr/bin/env tclsh
# Fails on a missed floorplan or scan target that signoff/pending does not list at its figure
#
# usage: tclsh scripts/target_gate.tcl PENDING LOG [LOG ...]
# Each LOG is the output of scripts/check_targets.tcl for one level. A line
# "FAIL LEVEL ITEM FIGURE: text" passes only where the row targets_LEVEL_ITEM lists a figure in the
# same unit that FIGURE does not exceed. A figure given with a target ("51.8% target 62.0%") must
# lie on the listed side of the target and no farther from it. One row covers one FAIL line, since
# its figure can't stand for two. A log fails without its closing line "LEVEL: N targets missed",
# or where N is not the number of its FAIL lines.

# "51.8%" gives {51.8 %}, "32" gives {32 {}}; anything else gives nothing.
proc read_figure {text} {
    if {![regexp {^(-?[0-9]+(?:\.[0-9]+)?)(%?)$} $text -> value unit]} { return {} }
    return [list $value $unit]
}

# target rows: key -> figure
proc read_rows {path} {
    global failures
    set rows {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set words [regexp -inline -all {\S+} $line]
        set key [lindex $words 0]
        if {![string match targets_* $key]} continue
        set figure [read_figure [lindex $words 1]]
        if {[dict exists $rows $key]} {
            puts "FAIL pending row $key: listed twice"
            incr failures
        } elseif {$figure eq ""} {
            puts "FAIL pending row $key: cannot read the figure '[lindex $words 1]'"
            incr failures
        } else {
            dict set rows $key $figure
        }
    }
    close $file
    return $rows
}

# "FAIL LEVEL ITEM FIGURE[ target TARGET]: text" gives {key figure target text}; anything else
# gives nothing.
proc read_fail {line} {
    if {![regexp {^FAIL (\S+) (\S+) (\S+)(?: target (\S+))?: (.*)$} $line -> level item figure_text target_text text]} {
        return {}
    }
    set figure [read_figure $figure_text]
    if {$figure eq ""} { return {} }
    set target {}
    if {$target_text ne ""} {
        set target [read_figure $target_text]
        if {$target eq "" || [lindex $target 1] ne [lindex $figure 1]} { return {} }
    }
    return [list targets_${level}_$item $figure $target $text]
}

proc worse {measured listed target} {
    lassign $measured value
    lassign $listed listed_value
    if {$target eq ""} { return [expr {$value > $listed_value}] }
    lassign $target goal
    set off [expr {$value - $goal}]
    set listed_off [expr {$listed_value - $goal}]
    expr {$off * $listed_off < 0 || abs($off) > abs($listed_off)}
}

if {[llength $argv] < 2} {
    puts stderr "usage: target_gate.tcl PENDING LOG \[LOG ...\]"
    exit 2
}
set failures 0
set passes 0
set pending [lindex $argv 0]
if {![file exists $pending]} {
    puts "FAIL $pending: missing"
    puts "0 passed, 1 failed"
    exit 1
}
set rows [read_rows $pending]
set seen {}
set finished {}

foreach log [lrange $argv 1 end] {
    if {![file exists $log]} {
        puts "FAIL $log: missing"
        incr failures
        continue
    }
    set file [open $log]
    set lines [split [read $file] \n]
    close $file

    # FAIL lines by key: {figure target text} each
    set missed {}
    set fail_lines 0
    set closing ""
    foreach line $lines {
        if {[regexp {^(\S+): (\d+) targets missed$} $line -> level count]} {
            set closing $count
            lappend finished $level
        } elseif {[string match FAIL* $line]} {
            incr fail_lines
            set entry [read_fail $line]
            if {$entry eq ""} {
                puts "FAIL $log: cannot read '$line'"
                incr failures
                continue
            }
            dict lappend missed [lindex $entry 0] [lrange $entry 1 end]
            dict set seen [lindex $entry 0] 1
        } elseif {[string match pass* $line]} {
            incr passes
        }
    }
    if {$closing eq ""} {
        puts "FAIL $log: the check did not finish"
        incr failures
    } elseif {$closing != $fail_lines} {
        puts "FAIL $log: $fail_lines FAIL lines against $closing targets missed"
        incr failures
    }

    dict for {key found} $missed {
        set listed [expr {[dict exists $rows $key] ? [dict get $rows $key] : ""}]
        foreach entry $found {
            lassign $entry figure target text
            set shown [join $figure ""]
            if {$listed eq ""} {
                puts "FAIL $key $shown: $text (no pending row)"
                incr failures
            } elseif {[llength $found] > 1} {
                puts "FAIL $key $shown: $text ([llength $found] failures under one row)"
                incr failures
            } elseif {[lindex $figure 1] ne [lindex $listed 1]} {
                puts "FAIL $key $shown: $text (listed as [join $listed ""], another unit)"
                incr failures
            } elseif {[worse $figure $listed $target]} {
                puts "FAIL $key $shown: $text (worse than the listed [join $listed ""])"
                incr failures
            } else {
                puts "pending $key $shown: $text (listed at [join $listed ""])"
                incr passes
            }
        }
    }
}
foreach level $finished {
    foreach key [dict keys $rows targets_${level}_*] {
        if {![dict exists $seen $key]} { puts "note: nothing fails under the pending row $key" }
    }
}
puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
