# Detailed routing of the tile

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/10_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
layout_settings

# Signal wires stay on M2 to M6, and M1 serves pin access only. M7 and above belong to the top.
set reports $::env(BUILD_DIR)/reports
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

save_stage 11_detail_route
