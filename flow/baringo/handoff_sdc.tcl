# Hand-off constraints of the routed top with every budget a plain number, one mode and corner a session

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(BUILD_DIR)/final.spef
set ::clock_tree_built 1

set mode $::env(MODE)
set corner $::env(CORNER)
set view [dict get $view_names $corner]
read_sdc [dict get [list func $::env(SDC) shift $::env(SHIFT_SDC)] $mode]

set work $::env(BUILD_DIR)/handoff_work
file mkdir $work
set written $work/baringo_${mode}_${view}_written.sdc
write_sdc -digits 4 $written
set in [open $written]
set lines [split [string trimright [read $in]] "\n"]
close $in

# budgets as plain numbers
# The constraints count every port budget from the mean clock arrival at the registers, through a
# reference pin on a register near that mean. The timer takes that pin's late arrival for the max
# delays and its early one for the min delays. Here each is added to an input's delay and taken
# from an output's, so that the delays count from the clock's edge at its port.
proc register_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "handoff: no $clock arrival at $pin"
    }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    list min [expr {$early - $edge}] max [expr {$late - $edge}]
}

set arrivals {}
set plain {}
set resolved 0
set pattern {^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
foreach line $lines {
    if {[string first -reference_pin $line] < 0} {
        lappend plain $line
        continue
    }
    if {![regexp $pattern $line -> command delay before pin after]
            || ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $before -> clock]
            || [set side [regexp -inline {\-(min|max)\M} "$before $after"]] eq ""} {
        error "handoff: cannot resolve the reference pin of: $line"
    }
    if {![dict exists $arrivals $clock $pin]} {
        dict set arrivals $clock $pin [register_arrival $clock $pin]
    }
    set arrival [dict get $arrivals $clock $pin [lindex $side 1]]
    set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    lappend plain [format "%s %.4f %s%s" $command $delay $before $after]
    incr resolved
}
if {[lsearch -glob $plain {*reference_pin*}] >= 0} { error "handoff: a reference pin is left in $written" }

set header [list "# Baringo top, $mode mode, $view corner ($corner), routed and extracted (ps, fF)"]
dict for {clock pins} $arrivals {
    dict for {pin arrival} $pins {
        lappend header [format "# %s budgets include the register clock arrival at this corner, %.1f ps early and %.1f ps late" \
            $clock [dict get $arrival min] [dict get $arrival max]]
    }
}
set out [open $::env(HANDOFF_DIR)/baringo_${mode}_$view.sdc w]
puts $out [join [concat $header $plain] "\n"]
close $out
puts "handoff: baringo_${mode}_$view.sdc, $resolved delays resolved, arrivals $arrivals"
