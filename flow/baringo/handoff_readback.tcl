# Read-back of a hand-off constraint file in the open timer, on the hand-off netlist and parasitics

set corner $::env(CORNER)
set sdc $::env(HANDOFF_SDC)
set report $::env(REPORT)
foreach file [concat $::env(NETLIST) $::env(SPEF) $sdc $::env(MACRO_LIBS)] {
    if {![file isfile $file] || ![file readable $file]} { error "read-back: no file $file" }
}
file delete -force $report

# The file must stand alone: nothing sourced, and no budget left on a reference register.
set in [open $sdc]
set text [read $in]
close $in
foreach {pattern use} {{^\s*source\M} "a source command" {-reference_pin} "a reference pin"
        {\m(at_mean_arrival|mean_clock_arrival)\M} "the clock arrival helper"} {
    if {[regexp -line -- $pattern $text]} { error "read-back: $sdc still has $use" }
}

# libraries
# LVT goes first, so that times read in ps and loads in fF; the macros' views of this corner follow.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
foreach file $::env(MACRO_LIBS) { read_liberty $file }

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# Any message while the file is read fails it: a name that matches nothing is only a warning here.
# The capture runs its body in a frame of its own and swallows errors, so the body names globals and
# keeps its own error.
with_output_to_variable messages { set ::failed [catch { read_sdc $::sdc } ::problem] }
if {$failed || [string trim $messages] ne ""} {
    foreach line [split [string trim $messages] "\n"] { puts "read-back: $line" }
    error "read-back: $sdc did not read cleanly[expr {$failed ? ": $problem" : ""}]"
}
if {![llength [all_clocks]]} { error "read-back: $sdc defines no clock" }

set out [open $report w]
puts $out "read-back of [file tail $sdc] at $corner in the open timer, netlist and parasitics of the hand-off (ps)"
puts $out "lines [llength [split [string trimright $text] "\n"]], clocks [llength [all_clocks]]"
foreach side {max min} {
    puts $out [format "worst slack %s %.1f, tns %.1f" $side [worst_slack -$side] [total_negative_slack -$side]]
}
foreach {label option ports} [list inputs -from [all_inputs] outputs -to [all_outputs]] {
    foreach side {max min} {
        set slacks [lmap path [find_timing_paths -path_delay $side $option $ports -group_path_count 1] {
            get_property $path slack
        }]
        if {![llength $slacks]} { error "read-back: no $side path on the $label with $sdc" }
        puts $out [format "%s %s: worst slack %.1f" $label $side [tcl::mathfunc::min {*}$slacks]]
    }
}
close $out

set in [open $report]
puts [read $in]
close $in
