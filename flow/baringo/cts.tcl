# Clock trees of the top, the SRAMs' early branch, then setup and hold repair at the slow and fast corners

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/7_detail_place.odb
take_routed_tile $::env(TILE_LEF)
read_sdc $::env(SDC)
wire_values
layout_settings
estimate_parasitics -placement

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# SRAM clock pins
# The tree builder would put the SRAMs on the branch that it gives macros, beside the tiles, and
# balance them by their zero insertion delay. Their clock pins are taken off before the tree and hung
# on it afterwards.
set srams [instances_of fakeram7_64x256]
foreach inst $srams { [$inst findITerm clk] disconnect }
puts "SRAM clock pins: [llength $srams] taken off the clock"

# clock trees
# clk and hclk get trees of their own. Each tile's clock pin counts with the insertion delay of its
# timing view, so the tree drives it that much ahead of the top's registers. LVT buffers only, as
# for the flops; the slew aim keeps the typical corner's clock pins under the kit's 60 ps, and the
# skew bound keeps port registers within the 30 ps of the mean that sign-off allows.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers \
    -max_slew 60 -max_skew 25
report_cts -out_file $reports/cts.rpt

# Port budgets count from the mean clock arrival, which the constraints find only once the tree
# stands, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# SRAM branch
# The SRAMs get a branch of their own: a buffer beside each clock pin, all fed by one buffer at the
# middle of the column, which hangs on the clk tree net whose arrival puts the SRAMs sram_lead ahead
# of the mean register at the fast corner. The SRAM inputs need 55 ps of hold there (50 ps and the
# 10% derate of the typical-only view), which the fan-out trees of the fill data and addresses
# already meet by about 25 ps with no lead, while setup of the fill data into the far SRAMs is short
# at the slow corner. So the lead is kept small, a hold margin rather than the hold itself.
set sram_lead 20.0

proc arrival_at {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# gated branches
# The tree builder hangs each clock gate on the tree as if it were a register and builds the gated
# branch below it, so the registers behind a gate see the clock later by the gate and its branch's
# depth: on the build of 2f10f36's flow the dispatcher's first staging entry came out 67.1 ps after the
# port registers' mean at SS (sign-off allows 37.0), and the request queue's entries up to 39.0 ps
# after it at FF, where their request data inputs missed hold. A gate whose registers miss the mean of
# all clk registers by more than gate_tolerance at either corner is tried on the tree nets within
# reach whose arrivals promise the smallest miss at the worse corner, and stays on the one that
# measures best; the branch's wires and the corners' different ratios of wire to cell delay make the
# promise only a guide.
set gate_tolerance 8.0
set gate_reach [ord::microns_to_dbu 150.0]
set gate_trials 4

proc clean_name {name} { string map {\\ {}} $name }

# Registers behind a gate, through the buffers of its branch.
proc gated_registers {gate} {
    set found {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } else {
                lappend found "[clean_name [$inst getName]]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

# A gate's miss from the mean of all clk registers, at both corners, on fresh estimates.
proc gate_miss {pins} {
    estimate_parasitics -placement
    set miss {}
    dict for {scene sinks} [::clock_arrival::sinks clk] {
        if {$scene ni {slow fast}} continue
        set all {}
        set own {}
        dict for {pin arrival} $sinks {
            lappend all $arrival
            dict set own [clean_name [get_full_name $pin]] $arrival
        }
        set mine [lmap pin $pins { if {[dict exists $own $pin]} { dict get $own $pin } else continue }]
        if {![llength $mine]} { error "gated branches: no clk arrival at the gate's registers" }
        dict set miss $scene [expr {[mean $mine] - [mean $all]}]
    }
    return $miss
}

proc worse {miss} { tcl::mathfunc::max [expr {abs([dict get $miss slow])}] [expr {abs([dict get $miss fast])}] }

# Tree buffers outside the gates with their arrivals at both corners.
proc tree_buffers {} {
    set block [ord::get_db_block]
    set tree {}
    set queue [list [[$block findBTerm clk] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            # the SRAMs' own branch feeds no gate
            if {[string match sram_clock* [$inst getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
                set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
                set arrival {}
                foreach scene {slow fast} { dict set arrival $scene [arrival_at $pin $scene] }
                lappend tree [list $inst [$output getNet] $arrival]
                lappend queue [$output getNet]
            }
        }
    }
    return $tree
}

proc balance_gated_branches {} {
    estimate_parasitics -placement
    set tree [tree_buffers]
    foreach gate [instances_of ICGx1_ASAP7_75t_R] {
        set name [clean_name [$gate getName]]
        set pins [gated_registers $gate]
        if {![llength $pins]} continue
        set miss [gate_miss $pins]
        if {[worse $miss] <= $::gate_tolerance} continue
        set clock_pin [$gate findITerm CLK]
        set feed_net [$clock_pin getNet]
        set feed {}
        foreach branch $tree {
            lassign $branch driver net arrival
            if {$net eq $feed_net} { set feed $arrival }
        }
        if {![llength $feed]} {
            puts "gated branches: $name hangs on [$feed_net getName], outside the tree's buffers; left"
            continue
        }
        # candidates by the miss they promise
        lassign [$gate getLocation] gate_x gate_y
        set candidates {}
        foreach branch $tree {
            lassign $branch driver net arrival
            if {$net eq $feed_net} continue
            lassign [$driver getLocation] x y
            if {abs($x - $gate_x) + abs($y - $gate_y) > $::gate_reach} continue
            set promise {}
            foreach scene {slow fast} {
                dict set promise $scene [expr {[dict get $miss $scene] + [dict get $arrival $scene] - [dict get $feed $scene]}]
            }
            lappend candidates [list [worse $promise] $net]
        }
        set best [list [worse $miss] $feed_net $miss]
        foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$::gate_trials - 1}]] {
            set net [lindex $candidate 1]
            $clock_pin disconnect
            $clock_pin connect $net
            set measured [gate_miss $pins]
            if {[worse $measured] < [lindex $best 0]} { set best [list [worse $measured] $net $measured] }
        }
        lassign $best - net measured
        $clock_pin disconnect
        $clock_pin connect $net
        puts [format "gated branches: %s, %d registers, %+.1f ps at SS and %+.1f at FF from the mean; %s, %+.1f and %+.1f" \
            $name [llength $pins] [dict get $miss slow] [dict get $miss fast] \
            [expr {$net eq $feed_net ? "left on [$net getName]" : "hung on [$net getName]"}] \
            [dict get $measured slow] [dict get $measured fast]]
    }
}

# The gates move before the SRAM branch is hung, since a gate hung on a tree net loads it with up to
# 150 um of wire: moved after it, on the build of 313cebc's RTL, they left the SRAMs 14.9 ps behind
# the registers in place of 20 ahead, and the SRAM inputs took 450 hold buffers in the pin channel.
balance_gated_branches

# Buffers of the clk tree outside the gates, with their output nets and arrivals.
set tree {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
            lappend tree [list $inst [$output getNet] [arrival_at $pin fast]]
            lappend queue [$output getNet]
        }
    }
}
set target [expr {[mean [dict values [dict get [::clock_arrival::sinks clk] fast]]] - $sram_lead}]

# the branch, first hung on the clock port's net
set clock_pins [lmap inst $srams { get_pins [$inst getName]/clk }]
set port_net [[$block findBTerm clk] getNet]
foreach inst $srams { [$inst findITerm clk] connect $port_net }
set xs [lmap inst $srams { ord::dbu_to_microns [[[$inst findITerm clk] getBBox] xCenter] }]
set ys [lmap inst $srams { ord::dbu_to_microns [[[$inst findITerm clk] getBBox] yCenter] }]
set middle_x [mean $xs]
set middle_y [mean $ys]
set root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $clock_pins \
    -location [list $middle_x $middle_y] -buffer_name sram_clock_root -net_name sram_clock_trunk]
set root [$block findInst [get_full_name $root]]
foreach inst $srams pin $clock_pins x $xs y $ys {
    set x [expr {[$inst getOrient] eq "MY" ? $x + 1.0 : $x - 2.0}]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location [list $x $y] \
        -buffer_name sram_clock_buffer -net_name sram_clock]
    lappend sram_buffers [$block findInst [get_full_name $buffer]]
}

# The feed is the tree buffer within 150 um of the root whose arrival, with the branch's own delay,
# comes closest to the target. A first pass measures that delay and a second one uses it.
set reach [ord::microns_to_dbu 150.0]
lassign [$root getLocation] root_x root_y
set branch_delay 0.0
for {set pass 1} {$pass <= 2} {incr pass} {
    set best {}
    foreach branch $tree {
        lassign $branch driver net arrival
        lassign [$driver getLocation] x y
        if {abs($x - $root_x) + abs($y - $root_y) > $reach} continue
        set miss [expr {abs($arrival + $branch_delay - $target)}]
        if {![llength $best] || $miss < [lindex $best 0]} { set best [list $miss $net $arrival] }
    }
    if {![llength $best]} { error "no clk tree buffer within reach of the SRAM branch" }
    lassign $best miss net feed
    set input [$root findITerm A]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrivals [lmap pin $clock_pins { arrival_at $pin fast }]
    set branch_delay [expr {[mean $arrivals] - $feed}]
    puts [format "SRAM branch pass %d: fed from %s at %.1f ps, SRAMs at %.1f to %.1f ps, %.1f ahead of the registers on average" \
        $pass [$net getName] $feed [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {$target + $sram_lead - [mean $arrivals]}]]
}
foreach inst [concat $root $sram_buffers] { $inst setPlacementStatus PLACED }

estimate_parasitics -placement
pull_off_tiles
legalize_clear_of_channels
estimate_parasitics -placement
corner_summary "after tree:"

# slew and load
# scan_en and test_mode are held by case analysis in both modes, which hides their buffer trees from
# repair, while sign-off still holds them to the slew limit. The same goes for the wires from the tile
# chain outputs, held low in functional mode, to their ports. The case analysis is lifted for this
# repair and the constraints are read again after it. The margins cover what extraction adds.
set_opt_config -keep_sizing_vt 0
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_pins {u_tile_*/scan_out[*]}]
# Estimates made while a net was held constant give it no wire, so the repair saw none of these
# nets' slew: on the build of 2f10f36's flow scan_en's tree kept a BUFx3 driving 21 pins from x 76 to
# 496 um (1.74 ns at column 3's foot on the estimates once redone, 1.058 ns at sign-off). The estimates
# are made again with the case analysis lifted.
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 10
read_sdc $::env(SDC)

# timing repair
# The fast corner is loaded, so hold is repaired where sign-off judges it.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
corner_summary "after repair:"

pull_off_tiles
legalize_clear_of_channels
check_placement -verbose
estimate_parasitics -placement
corner_summary "placed:"
report_clock_skew -digits 1
report_clock_latency -digits 1

save_stage 8_cts
