# Global routing of the top, with repair on the routes' parasitics

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/8_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
wire_values
layout_settings

# capacity
set_global_routing_layer_adjustment M2-M7 0.25

# The route ends in an error on overflow, so no database is saved for detailed routing then.
set reports $::env(BUILD_DIR)/reports
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
corner_summary "routed globally:"

# repair on global routes
global_route -start_incremental
set_opt_config -keep_sizing_vt 0
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 10
read_sdc $::env(SDC)
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
pull_off_tiles
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
corner_summary "repaired:"

save_stage 9_global_route
