# Tile floorplan: outline from the netlist's area after scan

source $::env(FLOW_DIR)/libraries.tcl
read_physical_views
read_verilog $::env(NETLIST)
link_design baringo_tile
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

# targets
set utilization 0.68
# The tile's width to height is the top's free parameter: at 0.79:1 (about 105.0 x 132.0 um) the
# top's outline comes to 1.2:1 with the south band that its wires need. The top's floorplan script
# derives the value.
set width_over_height 0.79
# The core is sized for the routed tile. Port buffers, repair, the clock tree and hold buffers add
# the more cell area the denser the core: 4.7% over the scan netlist in a core sized with 12.5%
# (63.3% routed, commit 6ddbb3d), and 9.7% in one sized with 5% (70.9% routed, commit 7de12d9).
# Taps are counted apart.
set area_growth 1.09
# A die edge on a multiple of 0.432 um keeps the pins on M5 tracks in every copy of the tile.
set x_grid 0.432
set x_margin 0.432
set y_margin 0.54
set tap_width 0.108
set tap_distance 25.0
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

# cell area after the scan swap
# Each DFFHQN becomes the SDFH of its drive and Vt.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan eq "NULL"} { error "no scan twin for [$master getName]" }
        set master $scan
        incr flops
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# core size
# Each row holds a tap at either end and one every tap distance between, so the taps' area follows
# the height; two rounds settle it.
set core_area [expr {$cell_area * $area_growth / $utilization}]
for {set round 0} {$round < 2} {incr round} {
    set core_width [snap_up [expr {sqrt($core_area * $width_over_height)}] $x_grid]
    set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
    set rows [expr {round($core_height / $row_height)}]
    set taps [expr {$rows * (2 + int($core_width / $tap_distance))}]
    set tap_area [expr {$taps * $tap_width * $row_height}]
    set core_area [expr {($cell_area * $area_growth + $tap_area) / $utilization}]
}
set core_width [snap_up [expr {sqrt($core_area * $width_over_height)}] $x_grid]
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
set die_width [expr {$core_width + 2 * $x_margin}]
set die_height [expr {$core_height + 2 * $y_margin}]

# outline
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $x_margin $y_margin [expr {$x_margin + $core_width}] [expr {$y_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# record
set record [open $::env(BUILD_DIR)/floorplan.txt w]
foreach {key value} [list \
        die [format "0 0 %.3f %.3f" $die_width $die_height] \
        core [format "%.3f %.3f %.3f %.3f" $x_margin $y_margin [expr {$x_margin + $core_width}] [expr {$y_margin + $core_height}]] \
        cells [llength [$block getInsts]] flops $flops cell_area_after_scan [format %.1f $cell_area] \
        area_growth $area_growth tap_area [format %.1f $tap_area] utilization_target $utilization] {
    puts $record "$key $value"
}
close $record
puts [format "floorplan: die %.3f x %.3f um, %d cells of %.0f um2 after scan" $die_width $die_height [llength [$block getInsts]] $cell_area]

save_stage 1_floorplan
