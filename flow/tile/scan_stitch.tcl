# Scan chains of the tile, stitched by location

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/6_global_place.odb

set block [ord::get_db_block]
set chains 4
set strip_height 5.4

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
}
if {![llength $flops]} { error "no scan flops" }

# order by location
# Flops are cut by x into one band a chain, west to east. Each chain climbs the west half of its
# band in horizontal strips and comes back down the east half, so it starts and ends at the south
# edge, next to the scan pins.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc strip_walk {insts rising} {
    global strip_height
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set strip [expr {int([ord::dbu_to_microns $y] / $strip_height)}]
        if {!$rising} { set strip [expr {-$strip}] }
        lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    lmap item $keyed { lindex $item 2 }
}
set by_x [lmap item [lsort -integer -index 0 [lmap inst $flops { list [lindex [centre $inst] 0] $inst }]] { lindex $item 1 }]
set length [expr {int(ceil([llength $by_x] / double($chains)))}]

# chain port gates
# Each chain port passes an AND gate with scan_en, so that the chain ends carry no path in functional
# mode, where they carry no data either, and the scan outputs stay low there as in the RTL. A gate
# stands at its pin's x on the first row, and a scan output's gate drives its pin through a buffer.
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
proc port_gate {name input} {
    global block scan_enable gate_master
    set gate [odb::dbInst_create $block $gate_master $name]
    [$gate findITerm A] connect $input
    [$gate findITerm B] connect $scan_enable
    set output [odb::dbNet_create $block ${name}_y]
    [$gate findITerm Y] connect $output
    return $gate
}
proc place_at_pin {gate bterm} {
    set core [$::block getCoreArea]
    set box [$bterm getBBox]
    $gate setLocation [expr {max([$core xMin], ([$box xMin] + [$box xMax]) / 2)}] [$core yMin]
    $gate setPlacementStatus PLACED
}

set report [open $::env(BUILD_DIR)/scan_chains.txt w]
for {set c 0} {$c < $chains} {incr c} {
    set band [lrange $by_x [expr {$c * $length}] [expr {($c + 1) * $length - 1}]]
    set half [expr {[llength $band] / 2}]
    set chain [concat [strip_walk [lrange $band 0 [expr {$half - 1}]] 1] [strip_walk [lrange $band $half end] 0]]

    set scan_in [$block findBTerm "scan_in\[$c\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$c"]
        $scan_in connect $net
    }
    set gate [port_gate scan_in_gate_$c $net]
    place_at_pin $gate $scan_in
    set net [[$gate findITerm Y] getNet]
    set index 0
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${c}_$index"]
            $output connect $net
        }
        incr index
    }

    # The RTL ties the scan outputs low through buffers: the last register drives the port through
    # its gate instead, and the tie and buffers that are left without loads go.
    set scan_out [$block findBTerm "scan_out\[$c\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    set gate [port_gate scan_out_gate_$c $net]
    place_at_pin $gate $scan_out
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$c]
    [$buffer findITerm A] connect [[$gate findITerm Y] getNet]
    set port_net [odb::dbNet_create $block scan_out_port_$c]
    [$buffer findITerm Y] connect $port_net
    place_at_pin $buffer $scan_out
    $scan_out connect $port_net
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
        set driver [driver_of $old]
        set next NULL
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} break
            set input [$inst findITerm A]
            if {$input ne "NULL"} { set next [$input getNet] }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $old
        set old $next
    }
    puts $report "chain $c length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
}
close $report

save_stage 7_scan_stitch
