# Flat timing of the top with every tile by its routed netlist and parasitics, one mode and corner a session

set mode $::env(MODE)
set corner $::env(CORNER)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set top_tree $::env(TOP_TREE)
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
set sdc $::env(SDC)
set report $::env(REPORT)

# An empty TOP_SPEF is the one input that may be left out: the top's nets are then timed on pin loads alone.
set inputs [list $top_netlist $tile_netlist $tile_spef $sdc]
if {$top_spef ne ""} { lappend inputs $top_spef }
foreach file $inputs {
    if {![file isfile $file] || ![file readable $file]} { error "flat timing: no file $file" }
}
if {$corner ni {SS FF}} { error "flat timing: corner $corner is neither SS nor FF" }
if {$top_tree ni {0 1}} { error "flat timing: TOP_TREE is $top_tree, not 0 or 1" }
file delete -force $report
set started [clock seconds]
proc progress {step} { puts "flat timing: $step at [expr {[clock seconds] - $::started}] s" }

# libraries
# LVT goes first, so that times read in ps and loads in fF. The SRAM has a typical view only, which
# both corners read.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_64x256.lib

# netlists
# The tile's module comes from its own routed netlist, so no timing view of it is read.
read_verilog $tile_netlist
read_verilog $top_netlist
link_design baringo
set tiles [get_cells -filter "ref_name == baringo_tile" *]
if {![llength $tiles]} { error "flat timing: the top holds no baringo_tile" }
set tile_names [lsort -dictionary [lmap tile $tiles { get_full_name $tile }]]
progress "netlists linked"

# parasitics
foreach name $tile_names {
    read_spef -path $name $tile_spef
}
if {$top_spef ne ""} { read_spef $top_spef }

# boundary nets
# The timer keeps the two pieces of a net that crosses a tile pin apart: the driver's level times it,
# and loads beyond the pin get no wire delay. With the top's SPEF, each such net is written again with
# the top's piece and every tile's piece joined at the tile pins, and that file is read last.

# SPEF nets as dicts of conn, cap and res lines, names spelled out, capacitance in pF and resistance
# in ohm; only the nets for which the command keep, given the net's conn lines, returns 1.
proc spef_nets {file keep} {
    set units {PF 1.0 FF 1e-3 NF 1e3 UF 1e6 OHM 1.0 KOHM 1e3 MOHM 1e6}
    set names {}
    set nets {}
    set section ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words]} continue
        set first [lindex $words 0]
        switch -- $first {
            *C_UNIT { set c_scale [expr {[lindex $words 1] * [dict get $units [lindex $words 2]]}]; continue }
            *R_UNIT { set r_scale [expr {[lindex $words 1] * [dict get $units [lindex $words 2]]}]; continue }
            *DIVIDER - *DELIMITER - *BUS_DELIMITER {
                if {[join [lrange $words 1 end]] ni {/ : {[ ]} {[]}}} { error "flat timing: $file uses $line" }
                continue
            }
            *NAME_MAP - *PORTS { set section $first; continue }
            *D_NET {
                set section *CONN
                set net [spef_name [lindex $words 1] $names]
                set lines {*CONN {} *CAP {} *RES {}}
                continue
            }
            *CAP {
                # Nets that are not wanted are passed over unparsed.
                if {![{*}$keep [dict get $lines *CONN]]} {
                    while {[gets $channel line] >= 0 && ![string match {\*END*} $line]} {}
                    set section ""
                    continue
                }
                set section $first
                continue
            }
            *CONN - *RES { set section $first; continue }
            *END {
                if {[{*}$keep [dict get $lines *CONN]]} {
                    dict set nets $net [dict create conn [dict get $lines *CONN] cap [dict get $lines *CAP] res [dict get $lines *RES]]
                }
                set section ""
                continue
            }
        }
        switch -- $section {
            *NAME_MAP { dict set names $first [lindex $words 1] }
            *CONN { dict lappend lines *CONN [lreplace $words 1 1 [spef_name [lindex $words 1] $names]] }
            *CAP {
                set nodes [lmap word [lrange $words 1 end-1] { spef_name $word $names }]
                dict lappend lines *CAP [list {*}$nodes [expr {[lindex $words end] * $c_scale}]]
            }
            *RES {
                dict lappend lines *RES [list [spef_name [lindex $words 1] $names] [spef_name [lindex $words 2] $names] \
                    [expr {[lindex $words 3] * $r_scale}]]
            }
        }
    }
    close $channel
    return $nets
}

proc spef_name {word names} {
    if {[regexp {^(\*\d+)(.*)$} $word -> index rest]} { return "[dict get $names $index]$rest" }
    return $word
}

# A tile's piece: its port net, kept by the port's name.
proc tile_port_net {conn} { expr {[lsearch -index 0 $conn *P] >= 0} }
proc touches_tile {tiles conn} {
    foreach entry $conn {
        if {[lindex $entry 0] eq "*I" && [lindex [split [lindex $entry 1] :] 0] in $tiles} { return 1 }
    }
    return 0
}

proc join_boundary_nets {top_spef tile_spef tiles file} {
    set pieces {}
    dict for {net piece} [spef_nets $tile_spef tile_port_net] {
        set port [lindex [lsearch -inline -index 0 [dict get $piece conn] *P] 1]
        dict set pieces $port [dict merge $piece [dict create net $net]]
    }
    set out [open $file w]
    puts $out "*SPEF \"ieee 1481-1999\"\n*DESIGN \"baringo\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"flat_timing.tcl\"\n*VERSION \"\""
    puts $out "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
    puts $out "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY"
    set joined 0
    dict for {net top} [spef_nets $top_spef [list touches_tile $tiles]] {
        set conn {}
        set caps [dict get $top cap]
        set resistors [dict get $top res]
        set offset 0
        foreach entry [dict get $top conn] {
            lappend conn $entry
            lassign [split [lindex $entry 1] :] instance port
            if {[lindex $entry 0] ne "*I" || $instance ni $tiles} continue
            if {![dict exists $pieces $port]} continue
            set piece [dict get $pieces $port]
            incr offset 1000000
            set rename [list [dict get $piece net] $instance $port $net $offset]
            foreach inner [dict get $piece conn] {
                if {[lindex $inner 0] eq "*I"} { lappend conn [lreplace $inner 1 1 $instance/[lindex $inner 1]] }
            }
            # A coupling capacitor counts as grounded on this net's side.
            foreach cap [dict get $piece cap] {
                lappend caps [list [piece_node [lindex $cap 0] {*}$rename] [lindex $cap end]]
            }
            foreach resistor [dict get $piece res] {
                lassign $resistor from to value
                lappend resistors [list [piece_node $from {*}$rename] [piece_node $to {*}$rename] $value]
            }
        }
        if {!$offset} continue
        set total 0.0
        foreach cap $caps {
            if {[llength $cap] == 2} { set total [expr {$total + [lindex $cap 1]}] }
        }
        puts $out "\n*D_NET $net $total\n*CONN"
        foreach entry $conn { puts $out [join $entry] }
        puts $out "*CAP"
        set index 0
        foreach cap $caps { puts $out "[incr index] [join $cap]" }
        puts $out "*RES"
        set index 0
        foreach resistor $resistors { puts $out "[incr index] [join $resistor]" }
        puts $out "*END"
        incr joined
    }
    close $out
    return $joined
}

# A node of a tile's piece as the joined net names it: the port becomes the tile pin, inner nodes
# become nodes of the top's net, and pins get the tile's path.
proc piece_node {node piece_net instance port net offset} {
    if {$node eq $port} { return $instance:$port }
    if {[regexp {^(.*):(\d+)$} $node -> base number] && $base in [list $piece_net $port]} {
        return $net:[expr {$offset + $number}]
    }
    return $instance/$node
}

set joined_spef [file rootname $report]_joined.spef
set joined 0
if {$top_spef ne ""} {
    set joined [join_boundary_nets $top_spef $tile_spef $tile_names $joined_spef]
    read_spef $joined_spef
}
progress "parasitics read"

# annotation
# Inside a tile, a driver may lack parasitics only where its net has no load (an unused adder output),
# and only a net that crosses the tile's boundary may be annotated in part: without the top's SPEF
# every such net, and with it those that the top's SPEF leaves out. Any other gap means that a SPEF
# does not belong to its netlist.
# Whether a net inside a tile crosses its boundary, from the pins that it connects across levels.
proc reaches_out {net tile} {
    foreach pin [sta::net_connected_pins_sorted $net] {
        if {[$pin is_hierarchical] || ![string match $tile/* [get_full_name $pin]]} { return 1 }
    }
    return 0
}
# with_output_to_variable swallows an error, so the text must show that the report ran.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} { error "flat timing: no annotation report\n$annotation" }
set part unannotated
set counts {unannotated 0 partial 0 unloaded 0 boundary 0 top_partial 0}
set strays {}
set top_lines {}
foreach line [split $annotation \n] {
    set line [string trim $line]
    if {[string match "Found * partially unannotated*" $line]} { set part partial; continue }
    if {[string match "Found *" $line] || $line eq ""} continue
    if {[lindex [split $line /] 0] ni $tile_names} {
        if {$top_spef ne "" && $part eq "unannotated"} { lappend top_lines $line }
        if {$top_spef ne "" && $part eq "partial"} { dict incr counts top_partial }
        continue
    }
    dict incr counts $part
    set pin [get_pins -quiet $line]
    set net [get_nets -quiet -of_objects $pin]
    if {$pin eq ""} {
    } elseif {$part eq "unannotated"} {
        # An output left open reads as the net NULL.
        if {$net in {"" NULL} || [llength [get_pins -of_objects $net]] == 1} { dict incr counts unloaded; continue }
    } else {
        if {$net ni {"" NULL} && [reaches_out $net [lindex [split $line /] 0]]} { dict incr counts boundary; continue }
    }
    lappend strays "$part $line"
    if {[llength $strays] >= 20} break
}
# With the top's SPEF, a top driver without parasitics must also be one without a load.
foreach line $top_lines {
    set pin [get_pins -quiet $line]
    set others 1
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $line]]} {
        # A port's net bears its name.
        set net [get_nets -quiet $line]
        set others 0
    } else {
        lappend strays "top $line"
        continue
    }
    if {$net ni {"" NULL} && [llength [get_pins -of_objects $net]] > $others} { lappend strays "top $line" }
}
if {[llength $strays]} {
    error "flat timing: pins without parasitics, such as\n[join $strays \n]"
}

# constraints
# Before the top's tree is built, every clock stays ideal. The timer's propagation from a pin counts the
# delay up to that pin, so the tiles' own trees can't be propagated alone: on the placed top, the
# unbuffered clock net ahead of them gave slacks of -11 ns.
if {$top_tree} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {$top_tree} {
    set_propagated_clock [all_clocks]
}
# OpenSTA times a port load set after the SPEF wrongly until the SPEF is read again, and the SDC
# sets the outputs' loads.
if {$top_spef ne ""} {
    read_spef $top_spef
    read_spef $joined_spef
}
progress "constraints read"

# summary
set tile_pins [get_pins [lmap name $tile_names { string cat $name /* }]]
set crossing [lsearch -all -inline -not -glob [lmap pin $tile_pins { get_full_name $pin }] */clk]
if {![llength $crossing]} { error "flat timing: no tile pins found" }

# reports
# Each section must show at least one path, so that an empty report never reads as met timing. The
# command goes as a list because with_output_to_variable runs it in its own frame, and swallows its
# errors.
set sections {}
proc section {title args} {
    with_output_to_variable text [list report_checks -digits 1 {*}$args]
    set slacks [lmap {line slack} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] { set slack }]
    if {![llength $slacks]} { error "flat timing: section '$title' has no path\n$text" }
    lappend ::sections "\n== $title" $text
    progress "section '$title' found"
    # Paths come by group, so the worst is the least of them.
    return [tcl::mathfunc::min {*}$slacks]
}
set summary {}
foreach {label side} {setup max hold min} {
    lappend summary [format "worst slack %s %.1f" $side [worst_slack -$side]]
    lappend summary [format "tns %s %.1f" $side [total_negative_slack -$side]]
}
section "setup" -path_delay max -group_path_count 5 -fields {slew cap fanout}
section "hold" -path_delay min -group_path_count 5 -fields {slew cap fanout}
lappend summary [format "worst setup across a tile boundary %.1f" \
    [section "setup across a tile boundary" -path_delay max -through [get_pins $crossing] -group_path_count 5]]
lappend summary [format "worst hold across a tile boundary %.1f" \
    [section "hold across a tile boundary" -path_delay min -through [get_pins $crossing] -group_path_count 5]]

set text {}
lappend text "flat timing, mode $mode, corner $corner, [llength $tile_names] tiles, times in ps"
lappend text "constraints: $sdc"
lappend text "top: $top_netlist"
lappend text "tiles: $tile_netlist, each by instance ([join $tile_names {, }])"
lappend text "tile parasitics: $tile_spef, read once for each tile"
lappend text [format "tile pins on nets annotated in part: %d; unused outputs without parasitics: %d" \
    [dict get $counts boundary] [dict get $counts unloaded]]
if {$top_spef eq ""} {
    lappend text "top parasitics: NONE, the top's nets carry pin loads only, so its wires count as ideal"
    lappend text "boundary nets: not joined, so the tiles' pieces of them are left out as well"
} else {
    lappend text "top parasitics: $top_spef"
    lappend text "boundary nets: $joined joined across the tile pins ($joined_spef), [dict get $counts top_partial] top drivers still annotated in part"
}
if {$top_tree} {
    lappend text "clocks: propagated from the ports through the top's tree and each tile's"
} else {
    lappend text "clocks: IDEAL, the top has no tree, so no clock latency is timed, the tiles' own trees included"
}
lappend text {*}$summary {*}$sections "\nrun time [expr {[clock seconds] - $started}] s"
set out [open $report w]
puts $out [join $text \n]
close $out
puts "flat timing $mode $corner: [join $summary {; }]"
