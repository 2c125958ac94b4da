# Equivalence of a layout netlist with the RTL, set by LEC_* variables (tools/tools.mk)

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
proc required {name} {
    set value [setting $name]
    if {$value eq ""} { error "equivalence needs $name" }
    return $value
}
proc fail {message} {
    puts stderr "equivalence $::top: FAIL, $message"
    exit 1
}
proc quoted {items} {
    return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

set top [required LEC_TOP]
set netlist [file normalize [required LEC_NETLIST]]
set stages [file normalize [required LEC_STAGES]]
set clocks [required LEC_CLOCKS]
set threads [setting LEC_THREADS 8]
set wall [setting LEC_WALL 600]
set scan_outputs [setting LEC_SCAN_OUTPUTS]
set held [setting LEC_HELD]
if {![file exists $netlist]} { fail "$netlist is missing" }
if {![file exists $stages/ladder.txt]} {
    fail "$stages holds no stages of synthesis, which must run again to write them"
}

# working folder
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in
# the resolved folder with its inputs one folder below.
set out [required LEC_OUT]
file mkdir $out
set out [exec realpath $out]
set libraries {}
foreach lib [concat [required LEC_LIBS] [setting LEC_MACRO_LIBS]] {
    if {![file exists $lib]} { fail "library $lib is missing" }
    lappend libraries [exec realpath $lib]
}
file delete -force $out/inputs $out/result.txt $out/report.json $out/eqcheck.log $out/difference.vcd
file mkdir $out/inputs

# sources
# A .f list holds one file a line, relative to the project root; # and // begin comments.
set sources {}
foreach item [required LEC_SOURCES] {
    if {[file extension $item] ne ".f"} {
        lappend sources [file normalize $item]
        continue
    }
    set list [open $item]
    foreach line [split [read $list] "\n"] {
        set line [string trim [regsub {(#|//).*$} $line ""]]
        if {$line ne ""} { lappend sources [file normalize $line] }
    }
    close $list
}

# reference
set options [list --top $top --threads $threads -o $out/inputs/reference.v \
    --findings $out/inputs/reference.findings]
foreach lib $libraries { lappend options --lib $lib }
foreach box [setting LEC_BLACKBOXES] { lappend options --blackbox $box }
foreach port $scan_outputs { lappend options --remove-port $port }
if {[catch {exec [setting SYNTH gatesyn] ref {*}$options {*}$sources > $out/reference.log 2>@1}]} {
    fail "the reference was not written, see $out/reference.log"
}

# An x of the RTL (a read past the end of an array, an undriven net, a full or parallel case)
# lets the netlist take any value there, as synthesis may; the findings list each one.
set golden_x free
set findings [open $out/inputs/reference.findings]
foreach line [split [read $findings] "\n"] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
        puts "equivalence $top: x in the RTL ($line), so golden_x: dont_care"
    }
}
close $findings

# netlist
# The scan outputs are driven by the stitched chains, which the RTL ties low: they leave the port
# list and stay as wires, as they leave the reference.
set file [open $netlist]
set text [read $file]
close $file
if {![regexp -indices "module\\s+$top\\s*\\((\[^)\]*)\\)\\s*;" $text -> ports]} {
    fail "no module $top in $netlist"
}
lassign $ports first last
set names {}
foreach port [split [string range $text $first $last] ,] {
    set port [string trim $port]
    if {$port ni $scan_outputs} { lappend names $port }
}
set body [string range $text [expr {$last + 1}] end]
foreach port $scan_outputs {
    set declaration "\\moutput\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;"
    if {![regexp $declaration $body]} { fail "no output $port in $netlist" }
    if {[regexp "\\mwire\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;" $body]} {
        regsub $declaration $body "" body
    } else {
        regsub $declaration $body "wire \\1$port;" body
    }
}
set file [open $out/inputs/netlist.v w]
puts -nonewline $file "[string range $text 0 [expr {$first - 1}]][join $names {, }]$body"
close $file

file copy $stages $out/inputs/stages

# job
set job [open $out/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]"
puts $job "  - \['inputs/netlist.v', 'inputs/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $libraries]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
# With several clocks the guard against pulses and races refuses the crossings, which are
# checked by sign-off's crossing check instead.
if {[llength $clocks] > 1} { puts $job "control_rule: off" }
if {[llength $held]} {
    puts $job "constants: {[join [lmap {port value} $held { string cat "$port: $value" }] {, }]}"
}
puts $job "hints: \['inputs/stages'\]"
puts $job "budget_wall_s: $wall"
puts $job "threads: $threads"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "trace_vcd: 'difference.vcd'"
close $job

# proof
# Exit 0 is a proof, 1 a difference, 2 no answer (never a pass), 3 to 5 a refused input or a
# failed run. The outer limit catches a run that overstays its own budget.
set start [clock seconds]
cd $out
set status [catch {exec timeout -k 30 [expr {$wall + 300}] [setting LEC eqcheck] --config job.yaml > eqcheck.out 2>@1}]
set code [expr {$status ? [lindex $::errorCode 2] : 0}]
set seconds [expr {[clock seconds] - $start}]

set file [open eqcheck.out]
set lines [split [read $file] "\n"]
close $file
set verdict [lsearch -inline -all -regexp $lines {Verdict:|diagnosis:}]
foreach line $verdict { puts [regsub {^\[[^]]*\] \[[^]]*\] \[[^]]*\] } $line ""] }

if {$code != 0} {
    set meaning [dict create 1 "not equivalent" 2 "no answer" 3 "the netlist was refused" \
        4 "the job, a library or the reference was refused" 5 "the tool could not run" \
        124 "timed out" 137 "killed after the time-out"]
    set what [expr {[dict exists $meaning $code] ? [dict get $meaning $code] : "ended abnormally"}]
    fail "exit $code ($what) after $seconds s, see $out/eqcheck.out"
}
set file [open result.txt w]
puts $file "$top [file tail $netlist] proved equal to the RTL in $seconds s"
puts -nonewline $file [join $verdict "\n"]
close $file
puts "equivalence $top: PASS, [file tail $netlist] proved equal to the RTL in $seconds s"
