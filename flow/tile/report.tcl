# Placed timing of the tile

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/8_detail_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
layout_settings
estimate_parasitics -placement

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set file $reports/placed_timing.rpt

# registers by name
proc registers {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && [regexp $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    get_cells -quiet $found
}
proc section {file title args} {
    with_output_to_variable text { report_checks -path_delay max -digits 1 -fields {fanout cap slew} {*}$args }
    set out [open $file a]
    puts $out "\n== $title"
    puts $out $text
    close $out
}

set out [open $file w]
puts $out "placed timing at the slow corner, 5% derates, 22 ps setup uncertainty, ideal clocks, placement parasitics (ps)"
foreach command {{report_worst_slack -max -digits 1} {report_tns -digits 1} {report_worst_slack -min -digits 1}} {
    with_output_to_variable text { {*}$command }
    puts $out [string trim $text]
}
close $out

section $file "worst paths" -group_path_count 10 -endpoint_path_count 1

set accumulators [registers {accumulator_q}]
if {[llength $accumulators]} {
    section $file "one-cycle accumulate" -from $accumulators -to $accumulators -group_path_count 3
}
set edges [registers {^u_edge_[uvw]\.}]
if {[llength $edges]} {
    section $file "edge multiplies" -to $edges -group_path_count 3
}
set closest [registers {^u_closest\.}]
if {[llength $closest]} {
    section $file "partial-best loop" -from $closest -to $closest -group_path_count 3
}
section $file "from inputs" -from [all_inputs] -group_path_count 3
section $file "to outputs" -to [all_outputs] -group_path_count 3

# endpoints by slack
set out [open $reports/endpoints.rpt w]
with_output_to_variable text { report_checks -path_delay max -group_path_count 200 -format end }
puts $out $text
close $out

# cells by kind
set counts {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name]} {
        set kind taps
    } elseif {[string match SDF* $name]} {
        set kind flops
    } elseif {[string match ICG* $name]} {
        set kind clock_gates
    } elseif {[regexp {^(BUF|HB|INV)} $name]} {
        set kind buffers_inverters
    } else {
        set kind logic
    }
    dict incr counts $kind
    if {[regexp {_ASAP7_75t_(\w+)$} $name -> vt] && $kind ne "taps"} { dict incr counts vt_$vt }
}
set out [open $file a]
puts $out "\n== cells"
dict for {kind count} $counts { puts $out "$kind $count" }
set all [expr {[llength [$block getInsts]] - [dict get $counts taps]}]
puts $out [format "slvt_share %.1f%%" [expr {100.0 * [dict get $counts vt_SL] / $all}]]
close $out
set in [open $file]
puts [join [lrange [split [read $in] "\n"] 0 3] "\n"]
close $in
