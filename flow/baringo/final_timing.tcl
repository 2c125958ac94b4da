# Timing of the routed top at one corner, on extracted parasitics

source $::env(FLOW_DIR)/corners.tcl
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

# clock arrival
# At the top's registers as the constraints' own helper measures them, then at the tile and SRAM
# clock pins. A tile's registers see its pin's arrival plus the insertion delay of its view.
proc arrival_at {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
proc spread {label times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    format "%s: %d pins, mean %.1f, least %.1f, most %.1f, spread %.1f" $label [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high [expr {$high - $low}]
}
foreach clock {clk hclk} {
    dict for {scene pins} [::clock_arrival::sinks $clock] {
        puts $out [spread "clock arrival $clock registers" [dict values $pins]]
        if {$clock eq "clk"} {
            set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
        }
    }
}

set view [open [view_path $::env(TILE_LIB) $corner]]
set text [read $view]
close $view
set clock_pin [string range $text [string first {pin("clk")} $text] end]
set pattern {_clock_tree_path;\s*cell_rise\(\w+\)\s*\x7b\s*values\("([-0-9.]+)}
foreach side {min max} {
    if {![regexp $side$pattern $clock_pin -> tree($side)]} { error "no $side clock tree path in the tile's view at $corner" }
}
# The first entry of each table, at the sharpest clock edge, stands for the tile's insertion.
set insertion [expr {($tree(min) + $tree(max)) / 2}]
set tile_pins [lmap inst [instances_of baringo_tile] { arrival_at [get_pins [$inst getName]/clk] }]
set tile_edges [lmap time $tile_pins { expr {$time + $insertion} }]
puts $out [spread "clock arrival tile pins" $tile_pins]
puts $out [format "tile insertion %.1f (view: min %.1f, max %.1f)" $insertion $tree(min) $tree(max)]
puts $out [spread "tile registers, pin and insertion" $tile_edges]
puts $out [format "tile registers after the top's mean %.1f" \
    [expr {[tcl::mathop::+ {*}$tile_edges] / [llength $tile_edges] - $mean}]]
set sram_pins [lmap inst [instances_of fakeram7_64x256] { arrival_at [get_pins [$inst getName]/clk] }]
puts $out [spread "clock arrival SRAM pins" $sram_pins]
puts $out [format "SRAMs ahead of the top's mean %.1f" \
    [expr {$mean - [tcl::mathop::+ {*}$sram_pins] / [llength $sram_pins]}]]
close $out

proc section {file title command} {
    with_output_to_variable text { {*}$command }
    set out [open $file a]
    puts $out "\n== $title"
    puts $out $text
    close $out
}
section $file "skew" {report_clock_skew -digits 1}
section $file "setup" {report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew cap fanout}}
section $file "hold" {report_checks -path_delay min -group_path_count 5 -digits 1}
set sram_inputs [get_pins [lmap inst [instances_of fakeram7_64x256] { string cat [$inst getName] "/*_in*" }]]
section $file "SRAM inputs, hold" [list report_checks -path_delay min -to $sram_inputs -group_path_count 3 -digits 1]
section $file "limits" {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set in [open $file]
puts [join [lrange [split [read $in] "\n"] 0 14] "\n"]
close $in
