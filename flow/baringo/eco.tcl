# Timing ECO on the routed top: repair on extracted parasitics, then reroute the touched nets

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/10_detail_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
wire_values
layout_settings

set block [ord::get_db_block]
set build $::env(BUILD_DIR)
set reports $build/reports

# parasitics of the routes
# One set of extraction rules serves both corners, as at sign-off.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/eco_routed.spef
read_spef -corner slow $build/eco_routed.spef
read_spef -corner fast $build/eco_routed.spef
corner_summary "routed:"

# pins of every net before the repair
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set before [net_pins $block]

# shift mode hold
# The chains carry paths in shift mode only, and only its constraints see their hold, which the
# 75 ps uncertainty of hclk makes the larger. Hold alone is repaired there, first, so that the
# functional repair below sees its buffers on nets that functional paths share.
global_route -start_incremental
read_sdc $::env(SHIFT_SDC)
repair_timing -hold -hold_margin 4
corner_summary "repaired in shift mode:"

# functional mode
read_sdc $::env(SDC)
repair_timing -setup -setup_margin 3
repair_timing -hold -hold_margin 2
corner_summary "repaired in functional mode:"
pull_off_tiles
detailed_placement
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again.
set after [net_pins $block]
set touched 0
dict for {name terms} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
}
puts "eco: $touched nets to reroute"
global_route -end_incremental

set drc_report $reports/eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_time_limit 2400 -verbose 1
set in [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $in]]
close $in
if {$violations} {
    puts "eco route: $violations violations before mending"
    set violations [mend_route $drc_report]
}
puts "eco route: $violations violations"
if {$violations} {
    write_db $build/11_eco_violations.odb
    error "the ECO's route left $violations violations, listed in $drc_report"
}

save_stage 11_eco

# timing after the reroute, on a fresh extraction, for the log; the database is written first, since
# extraction drops the router's patches
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/eco_rerouted.spef
read_spef -corner slow $build/eco_rerouted.spef
read_spef -corner fast $build/eco_rerouted.spef
corner_summary "rerouted:"
