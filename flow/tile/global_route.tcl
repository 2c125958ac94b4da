# Global routing of the tile, with repair on the routes' parasitics

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/9_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
layout_settings
set_wire_rc -clock -layer M5

# capacity
set_global_routing_layer_adjustment M2-M6 0.25

# The route ends in an error on overflow, so no database is saved for detailed routing then.
set reports $::env(BUILD_DIR)/reports
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
corner_summary "routed globally:"

# repair on global routes
global_route -start_incremental
set_opt_config -keep_sizing_vt 0
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
read_sdc $::env(SDC)
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6
if {[limit_slvt 0.26 30]} {
    estimate_parasitics -global_routing
    set_opt_config -keep_sizing_vt 1
    repair_timing -setup -setup_margin 5
    set_opt_config -keep_sizing_vt 0
}
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
corner_summary "repaired:"

save_stage 10_global_route
