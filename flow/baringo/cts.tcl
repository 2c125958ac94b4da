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
# skew bound keeps port registers within the 37.0 ps of the mean that sign-off allows.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
#
# Leaf clusters span at most 60 um: on the routed top of 9d86cc3's flow one leaf of the dispatcher's
# first staging entry reached from (67, 79) to (107, 18) um, and sign-off read 74.0 ps of clock slew
# at TT on its far registers against the kit's 60.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers \
    -max_slew 60 -max_skew 25 -sink_clustering_max_diameter 60
report_cts -out_file $reports/cts.rpt

# Port budgets count from the mean clock arrival, which the constraints find only once the tree
# stands, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# SRAM branches
# The SRAMs get branches of their own: a buffer beside each clock pin, fed by one buffer at the middle
# of its group, which hangs on the clk tree net whose arrival puts the group where it is aimed at the
# slow corner. The SRAM inputs need 55 ps of hold at the fast corner (50 ps and the 10% derate of the
# typical-only view). A lead aimed at the fast corner on placement estimates grew once routed (20 ps
# came out 45.6 ps at SS on the routed top of the relay's RTL, 10 ps came out 63.0), so the branches
# are aimed at the slow corner.
#
# The routed top of 9d86cc3's flow, with every SRAM at the registers' mean (8.1 ps behind it at SS),
# read its worst setup on the addresses of the upper three SRAM rows: the dispatcher's next_valid and
# order_full_held cross the die into SRAMs 4 to 9 and missed by 31 to 54 ps at SS (-70.5 at
# sign-off), while those SRAMs' read data had 99 to 357 ps of setup to spare and their inputs 76 to
# 107 ps of hold at FF. The two lower rows, beside the band, are bound by hold instead: their write
# data from the fill writer had 10 to 28 ps at FF. So the lower rows stay at the mean and the upper
# rows lag it by 60 ps at SS, which the read data of SRAMs 4 to 6 (99 ps) and the hold of the upper
# rows' inputs (76 ps at FF, some 40 ps less with the lag) can give.
set sram_near_rows 2
set sram_lag 60.0

proc arrival_at {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# gated branches
# The tree builder balances the branches behind clock gates against the rest only coarsely: on the
# build of 2f10f36's flow the dispatcher's first staging entry came out 67.1 ps after the port
# registers' mean at SS, against the 37.0 that sign-off allows. The standing tree is evened out once
# more, judged by worst slack, before the SRAMs' branch is hung. Moving gates to earlier tree nets on
# placement estimates (the flow of b429db5) deepened the tree by 45 ps and left the relay's gate the
# latest branch once routed, so gates stay where the tree builder puts them.
source $::env(PNR_REPAIR)
even_clock_tree 25
corner_summary "tree evened:"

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
            lappend tree [list $inst [$output getNet] [arrival_at $pin slow]]
            lappend queue [$output getNet]
        }
    }
}
set mean_arrival [mean [dict values [dict get [::clock_arrival::sinks clk] slow]]]

# rows of the column, from the bottom
set rows [lsort -real -unique [lmap inst $srams { ord::dbu_to_microns [[$inst getBBox] yMin] }]]
set near_limit [lindex $rows [expr {$sram_near_rows - 1}]]
set near {}
set far {}
foreach inst $srams {
    if {[ord::dbu_to_microns [[$inst getBBox] yMin]] <= $near_limit} { lappend near $inst } else { lappend far $inst }
}
puts "SRAM rows: [llength $rows]; [llength $near] SRAMs in the lower $sram_near_rows at the mean, [llength $far] lagging $sram_lag ps"

# hang_sram_branch GROUP NAME TARGET: the group's branch, first hung on the clock port's net, then fed
# from the tree buffer within 150 um of its root whose arrival, with the branch's own delay, comes
# closest to TARGET (ps at SS).
proc hang_sram_branch {group name target} {
    global block tree
    set clock_pins [lmap inst $group { get_pins [$inst getName]/clk }]
    set port_net [[$block findBTerm clk] getNet]
    foreach inst $group { [$inst findITerm clk] connect $port_net }
    set xs [lmap inst $group { ord::dbu_to_microns [[[$inst findITerm clk] getBBox] xCenter] }]
    set ys [lmap inst $group { ord::dbu_to_microns [[[$inst findITerm clk] getBBox] yCenter] }]
    set root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $clock_pins \
        -location [list [mean $xs] [mean $ys]] -buffer_name ${name}_root -net_name ${name}_trunk]
    set root [$block findInst [get_full_name $root]]
    set buffers {}
    foreach inst $group pin $clock_pins x $xs y $ys {
        set x [expr {[$inst getOrient] eq "MY" ? $x + 1.0 : $x - 2.0}]
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location [list $x $y] \
            -buffer_name ${name}_buffer -net_name $name]
        lappend buffers [$block findInst [get_full_name $buffer]]
    }
    # The branch's delay depends on the feed's place, so each pass measures it anew; up to four passes,
    # and the feed that came closest is kept.
    set reach [ord::microns_to_dbu 150.0]
    lassign [$root getLocation] root_x root_y
    set branch_delay 0.0
    set tried {}
    set input [$root findITerm A]
    for {set pass 1} {$pass <= 4} {incr pass} {
        set best {}
        foreach branch $tree {
            lassign $branch driver net arrival
            lassign [$driver getLocation] x y
            if {abs($x - $root_x) + abs($y - $root_y) > $reach} continue
            set miss [expr {abs($arrival + $branch_delay - $target)}]
            if {![llength $best] || $miss < [lindex $best 0]} { set best [list $miss $net $arrival] }
        }
        if {![llength $best]} { error "no clk tree buffer within reach of the SRAM branch $name" }
        lassign $best miss net feed
        if {[dict exists $tried $net]} break
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set arrivals [lmap pin $clock_pins { arrival_at $pin slow }]
        set branch_delay [expr {[mean $arrivals] - $feed}]
        dict set tried $net [expr {abs([mean $arrivals] - $target)}]
        puts [format "SRAM branch %s pass %d: fed from %s at %.1f ps, SRAMs at %.1f to %.1f ps, %.1f after the aim" \
            $name $pass [$net getName] $feed [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [expr {[mean $arrivals] - $target}]]
    }
    set kept [lindex [lsort -real -stride 2 -index 1 $tried] 0]
    if {[$input getNet] ne $kept} {
        $input disconnect
        $input connect $kept
        estimate_parasitics -placement
    }
    set arrivals [lmap pin $clock_pins { arrival_at $pin slow }]
    puts [format "SRAM branch %s: fed from %s, SRAMs %.1f after the aim" $name [$kept getName] [expr {[mean $arrivals] - $target}]]
    foreach inst [concat $root $buffers] { $inst setPlacementStatus PLACED }
}
hang_sram_branch $near sram_clock $mean_arrival
hang_sram_branch $far sram_clock_upper [expr {$mean_arrival + $sram_lag}]
puts [format "SRAM branches: registers' mean %.1f ps at SS" $mean_arrival]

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
# are made again with the case analysis lifted. No later stage repairs these nets, and a 15% slew margin
# left SE pins of the column registers at up to 0.478 ns once routed (the relay's RTL), so the margin
# is 40%.
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 10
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
