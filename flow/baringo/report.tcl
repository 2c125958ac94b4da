# Placed timing and congestion of the top

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/7_detail_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
layout_settings
estimate_parasitics -placement

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# instances by master
proc names_of {block pattern} {
    set names {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend names [$inst getName] }
    }
    return $names
}

# Column registers are the registers that drive the tiles' bus pins, through repair buffers.
proc bus_registers {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "baringo_tile"} continue
        foreach iterm [$inst getITerms] {
            if {![string match bus_* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            while {$net ne "NULL"} {
                set driver NULL
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driver [$other getInst] }
                }
                if {$driver eq "NULL"} break
                set master [[$driver getMaster] getName]
                if {[string match SDF* $master]} {
                    dict set found [$driver getName] 1
                    break
                }
                if {![regexp {^(BUF|HB|INV)} $master]} break
                set net [[$driver findITerm A] getNet]
            }
        }
    }
    dict keys $found
}

set srams [names_of $block fakeram7_64x256]
set column_registers [bus_registers $block]
set sram_inputs [get_pins -quiet [lmap name $srams { string cat $name "/*_in*" }]]
set sram_cells [get_cells $srams]
set column_pins [get_pins -quiet [lmap name $column_registers { string cat $name "/D" }]]

set out [open $reports/placed_timing.rpt w]
puts $out "placed timing at the slow corner, 5% derates, placement parasitics (ps)"
foreach command {{report_worst_slack -max -digits 1} {report_tns -digits 1} {report_worst_slack -min -digits 1}} {
    with_output_to_variable text { {*}$command }
    puts $out [string trim $text]
}
close $out

proc section {file title args} {
    set out [open $file a]
    puts $out "\n== $title"
    close $out
    with_output_to_variable text { report_checks -path_delay max -digits 1 -fields {fanout cap slew} {*}$args }
    set out [open $file a]
    puts $out $text
    close $out
}
set file $reports/placed_timing.rpt
section $file "worst paths" -group_path_count 5 -endpoint_path_count 1
section $file "from inputs" -from [all_inputs] -group_path_count 3
section $file "to outputs" -to [all_outputs] -group_path_count 3
if {[llength $sram_inputs]} { section $file "into the SRAMs" -to $sram_inputs -group_path_count 3 }
section $file "out of the SRAMs" -from $sram_cells -group_path_count 3
if {[llength $column_pins]} {
    section $file "tile bus into the column registers" -to $column_pins -group_path_count 3
    section $file "column registers to the tiles" -from [get_cells $column_registers] -group_path_count 3
}

# congestion
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
