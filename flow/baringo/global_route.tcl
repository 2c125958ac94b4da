# Global routing of the top, with repair on the routes' parasitics

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/8_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
wire_values
layout_settings

set block [ord::get_db_block]
set tiles [instances_of baringo_tile]

# layers
# Placement kept the band's wires on M4 to M7 and the trunks and tile scan wires on M6 and M7. With
# the band and the channels full, that left the clock the lowest layers: in the band its trunks ran
# on M2, and on the global routes the tree's skew grew by up to 250 ps. So the clock nets keep to M4
# to M7 and every other net may take any signal layer; the router still takes long wires high where
# it can.
set clock_nets {}
set signal_nets {}
foreach net [$block getNets] {
    switch [$net getSigType] {
        CLOCK { lappend clock_nets [get_nets [$net getName]] }
        SIGNAL { lappend signal_nets [get_nets [$net getName]] }
    }
}
keep_on_layers $signal_nets M2-M7
keep_on_layers $clock_nets M4-M7
puts "layers: [llength $clock_nets] clock nets on M4 to M7, [llength $signal_nets] other nets free"

# Each tile's clock pin sits among its bus pins at the tile edge, where the clock tree's double
# spacing overflowed, so the nets into the tile clock pins route at normal spacing.
foreach tile $tiles {
    [[$tile findITerm clk] getNet] setNonDefaultRule NULL
}

# capacity
# The band and the channels are close to full, so every track counts.
set_global_routing_layer_adjustment M2-M7 0.0

# The route ends in an error on overflow, so no database is saved for detailed routing then.
set reports $::env(BUILD_DIR)/reports
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
corner_summary "routed globally:"

# No repair on the global routes. With the band full, the buffers and moves of setup repair
# overflowed the incremental route, and hold repair for the tree's skew on these routes far more so.

save_stage 9_global_route
