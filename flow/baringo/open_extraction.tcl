# Parasitics from the open extractor, which sign-off runs
#
# The layout tool's own extraction reads some nets of the routed top well short of the open
# extractor's. On the clean-checkout build of a2b48ff's flow, a repair buffer's input
# (load_slew27831/A) read 257 ps of slew at SS in the layout tool's extraction and 336 ps on the
# open extractor's parasitics, against the limit of 320; and a scan-in pin of the fill writer's
# holding register (u_fill.sram_wdata[14] SI) read +12.2 ps of hold at FF in the first and -3.3 ps
# on the second, mostly in the clock branch of the holding register, whose trunk reached the
# register some 12 ps later on the open extractor's parasitics. The last ECO stage and the final parasitics therefore
# rest on the open extractor: the layout goes out as a DEF, the open layout tool (EXTRACTOR)
# extracts it with the kit's rules and cut resistances, and the SPEF comes back.

# Extracts DEF into SPEF; the log goes beside the SPEF. SETTINGS are further environment settings
# of the run, such as the slew search's.
proc run_open_extractor {def spef {settings {}}} {
    set log [file rootname $spef].extract.log
    file delete -force $spef
    if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef {*}$settings $::env(EXTRACTOR) -no_splash -no_init \
            -threads $::env(THREADS) -exit $::env(FLOW_DIR)/extract.tcl >& $log} message]} {
        error "open extraction of $def failed ($message), see $log"
    }
    if {![file exists $spef] || [file size $spef] == 0} { error "open extraction wrote no $spef, see $log" }
    set in [open $log]
    set text [read $in]
    close $in
    if {![string match "*extraction: done*" $text]} { error "open extraction of $def did not finish, see $log" }
}

# Brings the open extractor's parasitics of the session's layout into the session, and reads the
# constraints again, so that the port budgets count from the clock arrivals on them. The open timer
# also searches the slews at SS (see the extraction script): the pins over ::open_slew_detect ps,
# with the case analysis of the ports in ::open_slew_free_ports lifted, are left in ::open_slow_pins.
set ::open_slew_detect 290.0
set ::open_slew_free_ports {scan_en test_mode}
set ::open_slow_pins {}
proc open_extraction {label} {
    set dir $::env(BUILD_DIR)/open_extraction
    file mkdir $dir
    set def $dir/$label.def
    set spef $dir/$label.spef
    set slew_pins $dir/$label.slew_pins
    file delete -force $slew_pins
    write_def $def
    run_open_extractor $def $spef [list SLEW_PINS=$slew_pins SLEW_DETECT=$::open_slew_detect \
        SLEW_FREE_PORTS=$::open_slew_free_ports]
    set in [open $slew_pins]
    set ::open_slow_pins [lsearch -all -inline -not [split [read $in] \n] {}]
    close $in
    read_spef $spef
    read_sdc $::env(SDC)
    # The layout and parasitics are large (some 250 MB each at the top) and serve this session only.
    file delete $def $spef
    puts "open extraction ($label): [llength $::open_slow_pins] pins over $::open_slew_detect ps of slew at SS in the open timer"
}

# The slew search of the slew ECO on the open timer's reading: the pins that the last extraction found.
proc open_slow_pins {} {
    return $::open_slow_pins
}
