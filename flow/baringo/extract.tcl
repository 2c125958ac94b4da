# Parasitics of a routed top's DEF from the open extractor, the one that sign-off runs
#
# Run by the open layout tool (OpenROAD), not by the layout tool: EXTRACT_DEF names the layout and
# EXTRACT_SPEF the parasitics to write. With SLEW_PINS set, the open timer then reads the parasitics
# at SS and writes there each pin whose slew is over SLEW_DETECT ps, with the case analysis of the
# ports in SLEW_FREE_PORTS lifted, as the slew ECO's own search does.

source $::env(FLOW_DIR)/libraries.tcl
read_physical_views
read_def $::env(EXTRACT_DEF)
set platform $::env(PLATFORM_DIR)

# The kit's LEF gives the cuts no resistance. Its RC settings give each cut layer's value in
# kilo-ohm, the unit of its libraries, and the database takes ohms.
set tech [ord::get_db_tech]
set settings [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $settings] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kilo_ohms]} {
        set cut [$tech findLayer $layer]
        if {$cut eq "NULL"} { error "extraction: no cut layer $layer" }
        $cut setResistance [expr {$kilo_ohms * 1000.0}]
        incr cuts
    }
}
close $settings
if {$cuts == 0} { error "extraction: no cut resistance in $platform/setRC.tcl" }
puts "extraction: $cuts cut layers given the kit's resistance"

# ASAP7 has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# slew search
# The layout tool's timer reads the slew at the far end of some long nets well under the open
# timer's on the same parasitics: on the clean-checkout build of a2b48ff's flow, 237 ps against
# 336 ps at load_slew27831/A, at the end of a 123 um net of 33 fF driven by a BUFx3.
if {[info exists ::env(SLEW_PINS)]} {
    read_spef $::env(EXTRACT_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_max_transition $::env(SLEW_DETECT) [current_design]
    foreach port $::env(SLEW_FREE_PORTS) { unset_case_analysis [get_ports $port] }
    report_check_types -max_slew -violators > $::env(SLEW_PINS).rpt
    set report [open $::env(SLEW_PINS).rpt]
    set pins {}
    foreach line [split [read $report] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    close $report
    set out [open $::env(SLEW_PINS) w]
    puts $out [join [lsort -unique $pins] \n]
    close $out
    puts "extraction: [llength [lsort -unique $pins]] pins over $::env(SLEW_DETECT) ps at SS"
}
puts "extraction: done"
