# Timing of the routed tile at one corner, on extracted parasitics

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(BUILD_DIR)/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

set corner $::env(CORNER)
set file $::env(BUILD_DIR)/reports/final_timing_$corner.rpt
set out [open $file w]
puts $out "routed timing at $corner, extracted parasitics, propagated clock, 5% derates (ps)"
foreach side {max min} {
    puts $out [format "worst slack %s %.1f" $side [worst_slack -$side]]
    puts $out [format "tns %s %.1f" $side [total_negative_slack -$side]]
}

# clock arrival at the registers
# Mean, spread and the farthest register, as the constraints' own helper measures them.
dict for {scene pins} [::clock_arrival::sinks clk] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $out [format "clock arrival %s: %d registers, mean %.1f, least %.1f, most %.1f, spread %.1f" \
        $scene [llength $times] $mean $low $high [expr {$high - $low}]]
}
close $out

with_output_to_variable text { report_clock_skew -digits 1 }
set out [open $file a]
puts $out $text
close $out
with_output_to_variable text { report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew cap fanout} }
set out [open $file a]
puts $out "\n== setup"
puts $out $text
close $out
with_output_to_variable text { report_checks -path_delay min -group_path_count 5 -digits 1 }
set out [open $file a]
puts $out "\n== hold"
puts $out $text
close $out
with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set out [open $file a]
puts $out "\n== limits"
puts $out $text
close $out

set in [open $file]
puts [join [lrange [split [read $in] "\n"] 0 6] "\n"]
close $in
