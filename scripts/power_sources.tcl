# Bump feed points of the top's power stage into the [power] table of its sign-off configuration

set config_path [lindex $argv 0]
set sources_path [lindex $argv 1]

set file [open $sources_path]
set sources {}
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^sources\.(VDD|VSS) = \[.+\]$} $line]} { error "cannot read '$line' in $sources_path" }
    lappend sources $line
}
close $file
if {[llength $sources] != 2} { error "$sources_path holds [llength $sources] supplies, not VDD and VSS" }

# The old points go, and the new ones follow the table's own keys.
set file [open $config_path]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set kept {}
set in_power 0
set found 0
foreach line $lines {
    if {[regexp {^\[} $line]} { set in_power [expr {$line eq "\[power\]"}] }
    if {$in_power} { set found 1 }
    if {$in_power && [regexp {^sources\.} $line]} continue
    lappend kept $line
}
if {!$found} { error "$config_path has no \[power\] table" }

set out {}
set in_power 0
foreach line $kept {
    if {[regexp {^\[} $line]} {
        if {$in_power} { lappend out {*}$sources }
        set in_power [expr {$line eq "\[power\]"}]
    }
    lappend out $line
}
if {$in_power} { lappend out {*}$sources }

set file [open $config_path w]
puts $file [join $out "\n"]
close $file
puts "[file tail $config_path]: [regexp -all {\["M9"} [join $sources]] feed points"
