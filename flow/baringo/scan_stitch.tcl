# Scan chains of the top, stitched by location

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/5_global_place.odb

set block [ord::get_db_block]

# chains by clock
# clk takes scan_in 48 to 62 and hclk takes 63. Tile chains 0 to 47 are wired in the RTL.
set chain_ports {clk {48 49 50 51 52 53 54 55 56 57 58 59 60 61 62} hclk {63}}
set strip_height 10.8

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The clock port behind a register pin, through clock gates, buffers and inverters.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set flops {}
set domain {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lappend flops $inst
    dict set domain $inst [clock_root [$inst findITerm CLK]]
}

# A synchronizer's first stage takes its D straight from a register of the other clock.
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return 0 }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {^BUF} $master]} {
            set net [[$source findITerm A] getNet]
            continue
        }
        if {![dict exists $domain $source]} { return 0 }
        return [expr {[dict get $domain $source] ne [dict get $domain $inst]}]
    }
    return 0
}

# chain output gates
# Each top chain's output passes an AND gate with scan_en and a buffer at its pin, so that the chain
# ends carry no path in functional mode, where they carry no data and the RTL holds the scan outputs
# low. Without them the last register of a clk chain in the band drove its west-edge port 65 ps late
# in functional mode after the top's first clock tree.
set scan_enable [[$block findBTerm scan_en] getNet]
proc gate_at_pin {name master_name bterm} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
    set core [$::block getCoreArea]
    set box [$bterm getBBox]
    $inst setLocation [$core xMin] [expr {max([$core yMin], ([$box yMin] + [$box yMax]) / 2)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# order by location
# Registers are walked in horizontal strips, west to east and back, and each clock's walk is cut
# into chains of equal length. The target check holds each to the longest tile chain.
proc walk_key {inst strip_height} {
    lassign [$inst getLocation] x y
    set strip [expr {int([ord::dbu_to_microns $y] / $strip_height)}]
    set along [expr {$strip % 2 ? -$x : $x}]
    list $strip $along
}

set report [open $::env(BUILD_DIR)/scan_chains.txt w]
dict for {clock ports} $chain_ports {
    set keyed {}
    foreach inst $flops {
        if {[dict get $domain $inst] eq $clock} { lappend keyed [list {*}[walk_key $inst $strip_height] $inst] }
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set members [lmap item $keyed { lindex $item 2 }]
    set count [llength $ports]
    set total [llength $members]
    if {$total == 0} { error "no scan registers on $clock" }
    set length [expr {int(ceil($total / double($count)))}]

    for {set c 0} {$c < $count} {incr c} {
        set chain [lrange $members [expr {$c * $length}] [expr {($c + 1) * $length - 1}]]
        if {![llength $chain]} continue
        set port [lindex $ports $c]

        # A chain may not end on a synchronizer's first stage, whose output would then reach a port.
        set last [expr {[llength $chain] - 1}]
        while {$last >= 0 && [first_stage [lindex $chain $last] $domain]} { incr last -1 }
        if {$last < 0} { error "chain $port holds only synchronizer first stages" }
        set tail [lindex $chain $last]
        set chain [concat [lreplace $chain $last $last] [list $tail]]

        set scan_in [$block findBTerm "scan_in\[$port\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$port"]
            $scan_in connect $net
        }
        set index 0
        foreach inst $chain {
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain_${port}_$index"]
                $output connect $net
            }
            incr index
        }

        # The RTL ties the chain's output low: the tie cell goes and the last register drives the port.
        set scan_out [$block findBTerm "scan_out\[$port\]"]
        set old [$scan_out getNet]
        if {$old ne "NULL"} {
            $scan_out disconnect
            set driver [driver_of $old]
            if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 && $driver ne "NULL"
                    && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$driver getInst]
            }
            if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
        }
        set gate [gate_at_pin scan_out_gate_$port AND2x2_ASAP7_75t_R $scan_out]
        [$gate findITerm A] connect $net
        [$gate findITerm B] connect $scan_enable
        set gated [odb::dbNet_create $block scan_out_gate_${port}_y]
        [$gate findITerm Y] connect $gated
        set buffer [gate_at_pin scan_out_buffer_$port BUFx2_ASAP7_75t_R $scan_out]
        [$buffer findITerm A] connect $gated
        set port_net [odb::dbNet_create $block scan_out_port_$port]
        [$buffer findITerm Y] connect $port_net
        $scan_out connect $port_net
        puts $report "chain $port clock $clock length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
    }
}
close $report

# tile chains
# Each tile chain must run from its own scan_in port to its own scan_out port through the tile.
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> port] || $port >= 48} continue
    set driver [driver_of [$bterm getNet]]
    set inversions 0
    while {$driver ne "NULL" && [regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[[$driver getInst] getMaster] getName] -> kind]} {
        if {[string match *INV $kind]} { incr inversions }
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "baringo_tile" || $inversions % 2} {
        error "scan_out\[$port\] is not driven by a tile"
    }
}

save_stage 6_scan_stitch
